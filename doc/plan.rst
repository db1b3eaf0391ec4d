Rubellite-TPE plan
==================

Rubellite-TPE estimates the position and velocity of up to 128 movers on a linear-motor track from 512 Hall sensors,
once per 20 us frame. Every frame the chip timer pulses ``frame_strobe``, the converter front end sends one packet of
256 sample beats, and the block sends back one estimate per mover and a status beat. It is one flat block in IHP
SG13G2 with one 120 MHz clock (8.333 ns, 2,400 cycles a frame) and 14 SRAM macros. This document is the specification:
number formats, the units and their pipelines, the frame sequence, memories, clocking, floorplan and power. What is seen
at the ports is in the Rubellite-TPE interface document, and the reference model (``model/tpe_model.py``) follows
this text bit for bit.

Normal operation
----------------

Position runs along the track in sensor pitches. A Hall sensor's sine and cosine pair gives the phase of the magnet
above it, and the magnetic period is one pitch, so the phase gives the fraction of the mover's position. Each frame we
first predict every mover one frame ahead (``x += v``), then walk the sensors in order. For each sensor the router
finds the mover above it by predicted position, the arctangent lane turns the sample into a position near that
prediction, the noise unit looks up how much to trust it, and the measurement goes into a queue per mover. Once the walk
has passed a mover, the scheduler feeds that mover's queued measurements one by one through the Kalman lane, which
applies the scalar update and writes the state back. The last update of each mover also produces its estimate beat.

A full frame with 128 movers and four sensors under each mover is 128 predicts and 512 updates. The walk takes 512
cycles (one sensor a cycle), and the last estimate leaves about 700 cycles after the first sample against the
900-cycle budget.

Number formats
--------------

=====================  ====================  ======================================================================
Quantity               Format                Notes
=====================  ====================  ======================================================================
Position ``x``, ``z``  Q16.16, 32 bits       Pitches, unsigned, wraps at 65,536 pitches; differences are taken
                                             modulo 2^32 as signed values
Velocity ``v``         Q8.16, 24 bits        Pitches per frame, signed
Phase                  Q0.16, 16 bits        Fraction of a pitch (one turn of the magnetic angle)
Sample                 16 bits signed        Sine and cosine
Covariance ``P``       ``COV_WIDTH`` bits    Units of 2^-(``COV_WIDTH`` + 4) pitch squared, so full scale is always
                                             1/16 pitch squared. ``P11`` and ``P22`` unsigned, ``P12`` signed
Variance ``R``         ``COV_WIDTH`` bits    Same units as ``P``, unsigned, at least 1
Gain ``K1``            ``COV_WIDTH`` bits    Unsigned fraction, ``K1 / 2^COV_WIDTH``
Gain ``K2``            ``COV_WIDTH`` + 2     Signed, ``K2 / 2^COV_WIDTH``, range -2 to 2 per frame
Innovation ``y``       18 bits               Q1.16 signed, -2 to 2 pitches
=====================  ====================  ======================================================================

Host-facing covariance fields (state beat 1 and the covariance registers) are 20 bits in units of 2^-24 pitch squared.
The block keeps ``field >> (20 - COV_WIDTH)``, with the shift arithmetic for signed fields. Noise-map variances and
slopes are 16 bits in units of 2^-20 pitch squared and are widened in the noise unit.

In the formulas below ``>>`` on a signed value is an arithmetic shift (rounding toward minus infinity), every product is
exact before its shift, ``clamp(a, lo, hi)`` limits ``a`` to the range, and ``C`` stands for ``COV_WIDTH``.

Units
-----

================  ===================  ===========================================================================
Unit              Module               Job
================  ===================  ===========================================================================
Stream input      ``tpe_stream_in``    Two-beat skid buffer behind ``s_axis_tready``; splits sample beats into two
                                       sensor items and passes configuration beats on, one item a cycle
Configuration     ``tpe_config``       Decodes configuration packets; writes registers, map words (through the
                                       lanes) and mover state
Frame control     ``tpe_frame_ctrl``   Strobes, frame start and end, walk count, timeout, fault flag, counters,
                                       coast count
Arctangent lane   ``tpe_atan_lane``    CORDIC, linearity correction, unwrap
Router            ``tpe_router``       Segment lookup, matching sensors to movers, closing movers
Noise unit        ``tpe_noise_unit``   Variance lookup and interpolation
Queue             ``tpe_meas_queue``   Four measurement slots per mover, counts, closing count
Scheduler         ``tpe_scheduler``    Predict, update and emit issue, loop interlock, output credits
Kalman lane       ``tpe_kalman_lane``  Predict and update datapath with the reciprocal, state memories' ports
Stream output     ``tpe_stream_out``   16-beat output buffer, status beat
Wrappers          ``tpe_sram_map``,    Macro input registers, macro, read-capture registers; clock gate; reset
                  ``tpe_sram_state``,  synchronizer
                  ``tpe_sram_queue``,
                  ``tpe_clock_gate``,
                  ``tpe_reset_sync``
================  ===================  ===========================================================================

Sensor items
^^^^^^^^^^^^

The stream input issues at most one item a cycle: the low sensor of a sample beat, then its high sensor, or one
configuration beat. A sensor item carries the sensor index (``2j`` or ``2j + 1`` for beat ``j`` of the walk), its sine,
cosine and fault bit. The router holds items back while it waits for a predicted position, and the stream input then
stops, so ``s_axis_tready`` falls once the skid buffer is full. Configuration beats for the maps travel down the lanes
as items, so a map write reaches the macro port at the same pipeline stage as a lane read would, and stream order
decides which a sample sees.

Track position
^^^^^^^^^^^^^^

The segment table gives each sensor a track position ``p`` in whole pitches (see the interface document, Registers).
The router, the unwrap and the noise lookup all use the mover's offset from the sensor,
``o = x_pred - (p << 16)`` taken modulo 2^32 as a signed Q16.16 value.

Arctangent lane
---------------

The CORDIC works in 20-bit signed ``X`` and ``Y`` and a 20-bit angle ``Z`` in units of 2^-20 turn (modulo 2^20):

#. ``X = cos << 2``, ``Y = sin << 2``, ``Z = 0``.
#. If ``X < 0``: ``X = -X``, ``Y = -Y``, ``Z = 2^19``.
#. For ``i`` from 0 to 15, using the old ``X`` and ``Y`` on both lines: if ``Y >= 0`` then
   ``X += Y >> i``, ``Y -= X >> i``, ``Z += A[i]``; otherwise ``X -= Y >> i``, ``Y += X >> i``, ``Z -= A[i]``.
#. Phase ``phi = Z >> 4`` (16 bits), amplitude ``amp = X >> 4``.

``A[i] = round(2^20 * atan(2^-i) / (2 * pi))``: 131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304, 652, 326, 163,
81, 41, 20, 10, 5. The pipeline runs two iterations a cycle, eight stages after the quadrant stage. ``X`` stays below
2^19 (the CORDIC gain of 1.647 on a vector of at most 2^17.5), so 20 bits do not overflow.

A sample with ``amp < amp_threshold`` is rejected as weak: it makes no measurement and is counted.

Linearity correction takes the sensor's 16 bins (four in each linearity macro, addressed by sensor) and interpolates
linearly between bin ``b`` and the next one, wrapping from 15 to 0:

- ``b = phi[15:12]``, ``f = phi[11:0]``, ``c0 = bin[b]``, ``c1 = bin[(b + 1) mod 16]`` (signed 16 bits)
- ``corr = c0 + (((c1 - c0) * f) >> 12)``
- ``phic = (phi + corr) mod 2^16``

Bins 0 to 7 come from the macros of the L0/L1 channel and bins 8 to 15 from the L2/L3 channel. Each channel selects
its candidates for ``c0`` and ``c1`` next to its macros, so only two 16-bit values per channel cross to the spine.

The read leaves at stage 5, three cycles before the final phase. The last six iterations turn the phase by at most
320 (in units of 2^-20 of a turn), so only the macros that hold the bins from ``(z5 - 320) >> 16`` to
``((z5 + 320) >> 16) + 1`` are read, where ``z5`` is the angle after stage 5: one macro for most samples, two where
``b`` is the last bin of a macro or the phase lies within 320 of a bin edge. For example ``z5 = 0x47F20`` gives bins 4
and 5, both in L1, ``z5 = 0x4FF00`` gives bins 4 to 6, all in L1, and ``z5 = 0x73000`` (bin 7) reads L1 and L2. A macro that is not read keeps its capture
registers, which the selection does not use.

The unwrap picks the whole pitch that puts the measurement nearest the prediction:
``d = (phic - x_pred[15:0]) mod 2^16`` read as a signed 16-bit value, and ``z = x_pred + d`` (modulo 2^32).

Router
------

The router walks the sensor items in order against the movers in order. It holds the predicted positions of up to eight
movers in a window, filled in mover order by the frame's predicts, and looks only at the head of the window, the lowest
mover not yet closed. A mover is excluded when it was never loaded or is lost; an excluded mover takes no
measurements. For each sensor item:

#. If the head mover is excluded, or ``o <= -2^17`` (the sensor is two or more pitches past it), the router closes
   the head and moves to the next mover. This repeats, one close per cycle. A close travels down the lanes with the
   items, so it reaches the queue after every measurement of that mover.
#. If the window is empty and movers remain, the item waits for the next predicted position.
#. If a head remains and ``-2^17 < o < 2^17``, the sensor is matched to it. Otherwise, and for a faulty sensor, the item
   makes no measurement.

When the walk ends, the router closes every mover not yet closed, one per cycle. Movers must be at least four pitches
apart for each sensor to find the right one, and a sensor within reach of two movers goes to the lower one. Movers are
numbered in track order and cannot pass each other.

Noise unit
----------

The noise map has 8 bins across the matching range, each half a pitch wide. With ``u = o + 2^17`` (0 to 2^18):

- ``bin = u >> 15``, ``g = (u >> 7) mod 256``
- ``var`` and ``slope`` are that bin's fields, read from macro N[``bin >> 1``]
- ``R = clamp((var << (C - 16)) + ((slope * g) >> (24 - C)), 1, 2^C - 1)``

Each channel selects the bin of its two macros before the value crosses to the spine. The measurement written to the
queue is ``(mover, z, R)``.

Measurement queue
-----------------

The queue holds four slots per mover for the frame, at address ``{mover, slot}`` across Q0 (``z``) and Q1 (``R`` in
bits ``C-1:0``). A count per mover gives the next slot. A fifth measurement for one mover is dropped and counted. The
closing count (movers closed so far, in order) rises with each close. Counts and closing count clear at frame start.
Closing makes sure that the scheduler never reads a slot that can still be written, so one address is never read and
written in the same cycle.

Scheduler
---------

The scheduler issues one operation a cycle into the Kalman lane:

=========  ==================================================================================================
Operation  What it does
=========  ==================================================================================================
Coast      Predict without measurements: read state, predict, write back. Nothing goes to the router.
Predict    The same, and the predicted position and excluded flag go to the router's window.
Update     Read state and one queued measurement, update, write back.
Final      The mover's last update, which also sends the mover's estimate to the output.
Emit       Read state and send the estimate; for a mover with no measurement this frame.
=========  ==================================================================================================

At frame start the coast passes run first, one predict of every mover for each dropped strobe, then the predict pass.
Each pass reads the state buffer of the current parity and writes the other one, and the parity flips at the end of
each pass, so the previous frame's final state stays intact while the frame predicts from it. Updates and the frame's
estimates then work in the new buffer. The predict sends ``excluded`` for a mover that is unloaded or lost after this
predict, so a mover that turns lost takes no measurement in the same frame. Movers at or above ``mover_count`` are
not predicted and keep their state in the buffer of their last write, so the host reloads a mover when it raises
``mover_count`` over it.

Priorities, highest first: coast and predict operations (a predict only while the router's window has room), non-final
updates of closed movers, then finals and emits in mover order once the walk has ended. Non-final updates rotate
across up to 16 closed movers that still have updates to do. Final updates and emits wait for the end of the walk,
because the frame's sensor-fault flag is only complete then. A final or emit also needs a free entry in the output
buffer, reserved at issue. The scheduler never issues a mover that is still in the loop: each issued mover is held for
the 14 cycles of the loop. Updates of one mover run in slot order.

Kalman lane
-----------

Predict
^^^^^^^

With ``q11``, ``q12``, ``q22`` and the ceilings converted to ``C`` bits:

- ``x' = x + v`` (velocity sign-extended, modulo 2^32), ``v' = v``
- ``P11' = clamp(P11 + 2 * P12 + P22 + q11, 0, p11_ceiling)``
- ``P12' = clamp(P12 + P22 + q12, -L12, L12)`` with ``L12 = min(p12_limit, 2^(C-1) - 1)``, so the signed field
  never wraps (the same bound applies in the update)
- ``P22' = clamp(P22 + q22, 0, p22_ceiling)``
- ``lost' = lost or P11' > valid_ceiling``

A mover can coast for thousands of frames, and ``P11`` grows with the cube of the coast length, so the ceilings keep
the covariance within its word. Once lost, a mover stays lost and excluded until the host loads its state again.

Update
^^^^^^

With measurement ``z`` and variance ``R``:

#. ``y = clamp(z - x, -2^17, 2^17 - 1)`` (the difference taken modulo 2^32 as signed), ``S = P11 + R`` (``C + 1``
   bits, the guard bit).
#. Normalize: ``e`` is the position of the leading one of ``S``, ``sh = C - e``, ``M = S << sh`` (``C + 1`` bits, top
   bit set), ``P11n = P11 << sh``, ``P12n = clamp(P12 << sh, -2^(C+2), 2^(C+2) - 1)``.
#. Seed: ``n = ceil(C / 2)`` index bits, ``G = n + 3``, ``i = (M >> (C - n)) mod 2^n``,
   ``r0 = ((2^(G + n + 2) div (2^(n+1) + 2i + 1)) + 1) >> 1``. This is ``1/m`` for the middle of the bin
   (``m = M / 2^C``), rounded to ``G`` fraction bits.
#. Newton step: ``t = (M * r0) >> (G - 2)``, ``h = 2^(C+3) - t``, ``r1 = (r0 * h) >> G``. Now
   ``r1`` is ``2^(C+2) / m`` to within one unit of ``2^-C`` relative.
#. Gains: ``K1 = min((P11n * r1) >> (C + 2), 2^C - 1)``,
   ``K2 = clamp((P12n * r1) >> (C + 2), -2^(C+1), 2^(C+1) - 1)``.
#. ``x' = x + ((K1 * y) >> C)`` (modulo 2^32), ``v' = clamp(v + ((K2 * y) >> C), -2^23, 2^23 - 1)``,
   ``P11' = clamp(P11 - ((K1 * P11) >> C), 0, p11_ceiling)``,
   ``P12' = clamp(P12 - ((K1 * P12) >> C), -L12, L12)``,
   ``P22' = clamp(P22 - ((K2 * P12) >> C), 0, p22_ceiling)``; ``lost`` is kept.

The seed error is at most about 2^-(n+1) relative, and one Newton step squares it, so ``n = ceil(C/2)`` index bits
reach ``C`` bits of gain. Over every ``S`` at every width the model finds ``r1`` within one unit of 2^-C relative, and
``K1`` within 2 units of ``2^C * P11 / S`` (under one from the reciprocal, and under one from the truncation of the gain
multiply).

Estimate
^^^^^^^^

A final or emit sends ``(mover, x, v, valid)`` from the state it wrote (final) or read (emit), with
``valid = loaded and not lost``. For a mover that was never loaded, ``x`` and ``v`` are sent as zero.

Update loop
^^^^^^^^^^^

The loop from issue to write-back is 14 cycles, within the servo's budget of 16:

=====  ===========================================================================================
Cycle  Stage
=====  ===========================================================================================
1      Issue: operation register in the scheduler
2      Read address and enable in the input registers at the state and queue macros
3      Macro read; data captured in registers at the pins (clock to output 5.3 ns for the 256x32,
       6.4 to 6.6 ns for the 512x32, with nothing between pin and register)
4      Transport of the read data to the lane
5      ``S = P11 + R``, ``y = z - x``; predict sums
6      Normalize ``S``, ``P11``, ``P12``
7      Seed table
8      Newton multiply ``M * r0`` and ``2 - t``
9      Newton multiply ``r0 * h``
10     Gain multiplies
11     State and covariance multiplies
12     Sums, clamps and the estimate
13     Transport of the write data to the pins
14     Write edge at the macros
=====  ===========================================================================================

Each multiply gets a full cycle. A predict passes through the same stages with its sums in cycle 5 and its clamps
in cycle 12. The transport stages allow for about 1.1 mm each way, because the read pins of S0 and S2 sit in opposite
walls. The scheduler needs 14 distinct ready movers to keep one operation a cycle, which a full frame has until its
end.

Stream output
-------------

The output buffer holds 16 beats. The scheduler holds 15 credits, one per free entry, and keeps the last entry for the
status beat. After the frame's last estimate has entered the buffer, the status beat follows with the frame's counters
and the number of valid estimates. The estimate-valid bit and the frame's sensor-fault flag of the beat on the port
sit in their own registers next to the east outputs, so that a later metal-only change can gate one with the other.

Frame sequence
--------------

The interface document gives the sequence as seen at the ports: strobes, pending and dropped strobes, frame start at
the first sample beat, the walk, short and long frames, the timeout and every counted error. Inside the block frame
control keeps:

- the pending strobe and its overrun bit, the coast count of the pending frame, and the count of strobes dropped
  since then, which becomes the coast count of the next strobe taken;
- the frame-in-progress bit, from frame start until the status beat moves;
- the walk state (open, ended, dropping a long frame's rest, dropping beats outside a frame);
- the gap counter, of cycles in which no sample beat is on offer at ``s_axis`` or held in the stream input's two
  entries and no sensor waits in the router's input, and the wait counter, of cycles since the later of the pending strobe, the previous frame's end and the
  last sample beat at the head, both held at 511;
- the frame's sensor-fault flag and counters.

The gap counter ends a walk whose packet is cut or missing: without it the walk would stay open and every later frame
would slip. It also ends the dropping of a long frame's rest or of beats outside a frame. Strobes and frame ends
leave it alone, and a configuration beat waiting at the head (a register write held until the frame's end, or a map
write held by the router) does not let it run while sample beats wait behind. The wait counter starts a pending
frame whose packet never comes, so a frame always ends within about 1,100 cycles of its start. A frame that ends this way predicts every mover and runs the
finals and emits like any other, so the estimates advance by the true time.

Coast passes answer dropped strobes: a mover at 0.1 pitch per frame moves 0.7 pitch in seven frames, and predicting it
only once would make the unwrap pick the wrong pitch.

Memories
--------

=============  =====  ===============================  =================================================  ========================
Macros         Count  Master                           Contents                                           Ports
=============  =====  ===============================  =================================================  ========================
L0 to L3       4      RM_IHPSG13_1P_512x64_c2_bm_bist  Linearity bins ``4k`` to ``4k+3``                  Lane read or map write
N0 to N3       4      RM_IHPSG13_1P_512x64_c2_bm_bist  Noise bins ``2k`` and ``2k+1``                     Noise read or map write
S0 to S3       4      RM_IHPSG13_2P_256x32_c2_bm_bist  S0 ``x``; S1 ``v`` (23:0); S2     A read, B write
                                                       and S3 the covariance and
                                                       ``lost``
Q0, Q1         2      RM_IHPSG13_2P_512x32_c2_bm_bist  Q0 ``z``; Q1 ``R``                                 A write, B read
=============  =====  ===============================  =================================================  ========================

State addresses are ``{parity, mover}``. The covariance word (S3 high, S2 low) holds ``P11`` in bits ``C-1:0``,
``P12`` in ``2C-1:C``, ``P22`` in ``3C-1:2C`` and the lost flag in bit 63, so the host's covariance beat, which
clears the flag, and its position beat, which keeps it, each write whole words. Mover-state writes from the host go to the buffer that the next frame
reads. The loaded flags (128 bits) are registers, because reset must clear them while the memories keep their
contents.

Each wrapper registers the request (address, data, enables) in flip-flops next to the macro, and the macro's read data
in flip-flops at its pins. A request presented in cycle ``c`` reaches the macro at the end of cycle ``c + 1``, and
its read data is in the capture registers during cycle ``c + 3``. Byte masks are tied for full-word writes, the BIST
ports are tied off, and ``A_DLY`` and ``B_DLY`` are tied to 1.

Reset and the macros
^^^^^^^^^^^^^^^^^^^^

The macros' inputs have 0.85 to 1.03 ns of hold at the slow corner. The registers that drive them have no asynchronous
reset, and their enables are cleared synchronously. Reset itself is asserted synchronously: ``rst_n`` passes through
the two-stage synchronizer on assertion as well as release, so every register that feeds a macro's address, data or
enable changes only just after a clock edge, and the enable is low from the edge at which reset takes effect. A write
under way completes with its own address, so reset can never write a mixed address.

Clocks, modes and resets
------------------------

=======  =============  =============  ==========  ====================
Mode     Clock          Source         Period      Uncertainty
=======  =============  =============  ==========  ====================
func     ``core_clk``   port ``clk``   8.333 ns    0.25 ns setup, 0.05 ns hold
shift    ``scan_clk``   port ``clk``   40 ns       0.25 ns setup, 0.05 ns hold
=======  =============  =============  ==========  ====================

There is one clock domain. Clock gates are ``sg13g2_slgcp_1`` behind ``tpe_clock_gate``, with the scan enable on
``scan_en``. The CORDIC stages, the map capture registers and the Kalman lane stages are gated by their valid bits.
Other banks of about 8 bits or more that load under a condition are gated on exactly that condition: the wrappers'
address and write-data registers on their read and write requests (the macro ignores them otherwise), each
configuration word and the packet registers, the frame counters and status fields, the router's skid buffer and
window entries, the noise unit's stages and output, and the queue's counts, one gate per 16 movers. The
configuration words that reset to ones also open their gates during reset. The scheduler's rotation entries are
not gated, because their enable, the admission through the count of the admitted mover, arrives late.
Full scan uses eight chains of 972 flip-flops each, swapped after the floorplan and stitched by location after global
placement. No chain ends on the reset synchronizer's first stage.

The clock tree is built from ``clk`` with at most eight loads on a buffer, the library's fanout limit. The SRAMs are
taken off the clock while it is built, because the tree builder would give them a tree of their own, clocked well
before the registers beside them. Each SRAM then gets a clock buffer of its own on the tree net whose arrival puts the
SRAM's clock pins in the middle of the arrivals at the registers that drive its inputs and capture its read data.
After detailed routing the tree is evened out on extracted wires: most of the clock wire runs on Metal4 and Metal5, so
the tree's long nets route faster than estimated while the short branches behind the clock gates do not. The layout
stages estimate wires on sign-off's parasitic corners (each corner's capacitance factor, the technology LEF's via
resistance). The routed tree is then trimmed on sign-off's own parasitics of each corner: early leaves get pads in
front of their drivers, planned as the least delays that bring every related pair within its bound, and the pads
are routed incrementally and the layout extracted again. We hold the tree to 200 ps between registers that share a
path and 150 ps between an SRAM and its own registers, at both corners on sign-off's parasitics. Port budgets count
from the mean arrival at the registers.

Sizing parameter
----------------

``COV_WIDTH`` sets the covariance, gain and variance width, from 16 to 20. It moves the cell count most, through the
nine multipliers of the Kalman lane, and leaves throughput unchanged. Trial synthesis of the whole RTL gave 41,576
cells at 16 and 47,885 at 20, about 1,600 cells a step, so ``COV_WIDTH`` is 16, the width nearest the planned 33,000.
The design is still about a quarter above that estimate, mostly in the arctangent lane, the macros' input and capture
registers and the scheduler, router and queue; the run record on the trial synthesis has the counts by unit. Nothing
is padded or cut to meet the estimate. At 16 bits the covariance unit is 2^-20 pitch squared, so a measurement
variance of (0.005 pitch)^2 is about 26 units.

Unit boundaries
---------------

Every unit runs on ``clk`` and the synchronized reset ``reset_n`` (asynchronous clear, asserted and released just after
a clock edge). The signals below cross between the input side (stream input, configuration, frame control, lanes,
router, noise unit) and the Kalman side (queue, scheduler, Kalman lane, stream output). ``C`` is ``COV_WIDTH``.

=====================  ======  ==================  ===================================================================
Signal                 Width   From, to            Meaning
=====================  ======  ==================  ===================================================================
``mover_count``        8       config, all         Register values, host format (see the interface document);
``q11``, ``q12``,      20      config, Kalman      covariance registers are converted to ``C`` bits where used
``q22``
``p11_ceiling``,       20      config, Kalman
``p22_ceiling``,
``p12_limit``,
``valid_ceiling``
``cfg_state_valid``    1       config, Kalman      A mover-state payload beat, issued only while no frame is in
``cfg_state_mover``    7                           progress, one a cycle, always taken
``cfg_state_beat``     1                           0: position and velocity; 1: covariance (sets loaded, clears lost)
``cfg_state_data``     64                          The beat as sent by the host
``frame_start``        1       frame, Kalman       One-cycle pulse at frame start
``frame_coasts``       4       frame, Kalman       Coast passes to run, valid with ``frame_start``
``walk_done``          1       frame, Kalman       High from the end of the walk to the next frame start
``frame_fault``        1       frame, output       The frame's sensor-fault flag, final once ``walk_done`` is high
``status_front``       64      frame, output       Status fields owned by frame control; bits 23:16 and 63:56 are
                                                   zero and filled by the queue and the stream output. Stable from
                                                   ``walk_done`` until ``frame_drained``
``frame_drained``      1       output, frame       One-cycle pulse when the status beat moves on ``m_axis``
``pred_valid``         1       Kalman, router      A predicted position from the frame's predict pass, in mover order
``pred_position``      32
``pred_excluded``      1                           The mover is unloaded or lost
``window_pop``         1       router, scheduler   The router has closed its head mover and freed a window entry
``meas_valid``         1       noise, queue        A measurement for ``meas_mover``
``meas_mover``         7
``meas_z``             32
``meas_r``             C
``meas_close``         1       noise, queue        Closes the next mover in order; with ``meas_valid`` in the same
                                                   cycle it closes a lower mover than ``meas_mover``
=====================  ======  ==================  ===================================================================

Wrapper ports (all registered as described under Memories): ``tpe_sram_map`` takes ``read``, ``write``, ``address``
and ``write_data`` and gives ``read_data``; ``tpe_sram_state`` and ``tpe_sram_queue`` take ``read``,
``read_address``, ``write``, ``write_address`` and ``write_data`` and give ``read_data``. ``tpe_clock_gate`` takes
``clk``, ``enable`` and ``scan_en`` and gives ``gated_clk``. ``tpe_reset_sync`` takes ``clk``, ``rst_n`` and
``test_mode`` and gives ``reset_n``.

Floorplan
---------

The outline is a 3:2 rectangle, long side east-west. The linearity maps, the ``x`` and ``v`` state and Q0 stand in the
west wall, the noise maps, the covariance state and Q1 in the east wall, and the lanes fill the spine between them.
Macros face each other in pairs across channels; the state and queue macros sit flush with the die edge, so the
spine widens where the Kalman lane sits. The sample stream enters through its own opening in the west wall, the
estimates leave on the east edge, the strobe, clock and reset come from the north, and scan from the south.
Sizes
^^^^^

Utilization is the standard-cell area, counted with scan flops, over the core area outside the macros. The first
synthesis at ``COV_WIDTH`` 16 gave 39,939 cells, 7,776 of them registers, and 797,251 um2 once every register is a
scan flop. The 14 macros take 1,887,186 um2. At the starting utilization of 56% the core outside the macros is
1,423,663 um2 and the whole core 3,310,849 um2, which with rounding to rows and sites gives a core of 2229.60 x
1485.54 um. The die adds 4.8 um on the east and west for the pins' vias and one row on the north and south:
2239.20 x 1493.10 um (3.343 mm2), a 3:2 outline, and the floorplan check reads 55.95%. The plan's first estimate
(2150 x 1434 um for 0.67 mm2 of cells) grew because the RTL came out larger than the planned 33,000 cells.

Each wall stacks 1,259.1 um of macros, which leaves 226.5 um of the core's height for its gaps. The gaps are sized by
what passes through them: every map bus and read bit leaves a map channel at its mouth, so the map channels take the
height that their wires need, and the state and queue channels what keeps their cells under about 50%:

===================  ========  ======================================================
Gap                  Height    Holds
===================  ========  ======================================================
L0/L1, N0/N1         59.2 um   Input and capture registers of two maps, bin selection
L2/L3, N2/N3         69.2 um   The same, with about 40% more nets through the mouth
S0/S1, S2/S3         44.0 um   Input and capture registers of two state macros
Q0, Q1 to the edge   26.0 um   Input and capture registers of a queue macro
Openings             24 um     Sample stream (west), estimates (east), port buffers
Back-to-back joints  2 um      L3/S0, S1/Q0 and their east twins, no rows
Spine                          Lanes, router, queue, scheduler, control
===================  ========  ======================================================

Logic that reads two channels of one wall stays in the spine, and a net whose loads lie in several channels enters
each through its mouth from a buffer there, since there is no vertical track behind the walls but the die's 4.8 um
margin. The outline run record gives the probes that decided these heights.

Budgets
^^^^^^^

The update loop is 14 cycles against the servo's 16, which leaves two cycles should the transport to the state
macros need another stage. At placement the read transport has 6.5 ns of slack, the lane's multiply stages 0.75 ns
and the write-back transport 4.2 ns. The IR limit at peak power is 2% / 1.25 = 1.6% of 1.2 V, 19 mV.

Power
-----

The grid uses Metal5 and TopMetal1; signals route on Metal1 to Metal5. TopMetal1 straps run north to south across the
block, and Metal5 straps cross the macros to reach their Metal4 supply pins. The chip feeds each rail through five taps
on the north edge and five on the south edge. Static drop must stay within 2% at 1.25 times peak power, and drop
scales with current, so the limit at peak power is 2% / 1.25 = 1.6%. Peak power is taken over the interval in which
both lanes run, from the first measurement written to the queue to the end of the walk, because the average from the
first sample to the last estimate is about a sixth lower.

A macro is enabled only in the cycles in which the function reads or writes it, and every register bank that loads
under a condition sits behind a clock gate that opens on that condition (see Clocks, modes and resets), so that
between frames only the free-running registers and the tree that reaches them toggle. The figures come from
sign-off's power analysis of the workload run. Release 1.2.1 keeps release 1.2's RTL and adds twelve trim pads, and
release 1.3 is laid out anew from the mended frame control, with a clock tree that needed only 48 trim pads:

=======================================  ============  ============  =============  ===========
Window                                   Release 1.1   Release 1.2   Release 1.2.1  Release 1.3
=======================================  ============  ============  =============  ===========
Peak (fourth frame's sample packet)      152.89 mW     112.16 mW     112.20 mW      110.70 mW
Clock network at the peak                19.28 mW      13.58 mW      13.62 mW       12.53 mW
Frame average (20 us, idle included)     45.38 mW      25.81 mW      25.83 mW       25.19 mW
Idle between frames                      29.11 mW      9.87 mW       9.89 mW        9.51 mW
=======================================  ============  ============  =============  ===========

The power record in ``runs/`` breaks these down by unit and kind and gives the macro accesses.

RTL freeze
----------

The RTL is frozen as of commit ``60582ab``, the last change under ``rtl/``, with the outline at the starting
utilization: die 2239.20 x 1493.10 um (3.343 mm2) and core 2229.60 x 1485.54 um, at ``COV_WIDTH`` 16. The first
routed layouts used a die of 2272.32 x 1515.78 um at 54.5%, with routing alleys behind the walls; the outline moved
to the specification's 56% without any RTL change. From here an RTL change needs a reason from a report, a review
finding or a failing test. The metal-only ECO leaves the frozen RTL and scripts as they are, so that ``make`` still
rebuilds the pre-ECO database, and carries its own change as a patch.

Release 1.2 changes the frozen RTL for power, each change answering a row of the power record: linearity reads only
to the macros that can hold the sample's bins, and clock gates on the register banks that load under a condition.
The function is unchanged beat for beat (the locked bench, its cases and the model pass as they are, 712 frame
cycles), and the outline, pins, grid, walls and channels stay as frozen: the floorplan takes the frozen core and
places the pins from release 1.1's abstract. The RTL is frozen again as of commit ``a1421c0``; the gated RTL fills
53.4% of the frozen core (floorplan stage).

Release 1.3 changes frame control's timeouts and the strobe registers' reset (Frame sequence). The outline, pins,
grid, walls and channels stay, and every earlier bench case keeps its expected beats. The RTL is frozen again as of
commit ``66cfdca``.
