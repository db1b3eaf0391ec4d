Rubellite-TPE interface
=======================

Rubellite-TPE has one clock input, one reset input, an AXI4-Stream slave for samples and configuration, a frame strobe
from the chip timer, an AXI4-Stream master for estimates, and scan ports. This document gives what is seen at those
ports, fully enough to verify the block from outside. The algorithm behind it is in the specification
(Rubellite-TPE plan).

Ports
-----

=================  =====  =====  ====  ==================================================================
Port               Dir    Width  Edge  Function
=================  =====  =====  ====  ==================================================================
``clk``            in     1      N     Core clock, 120 MHz (``core_clk``); the tester's shift clock (``scan_clk``) in scan mode
``rst_n``          in     1      N     Reset, active low, taken in through a synchronizer
``frame_strobe``   in     1      N     Frame strobe from the chip timer; a rising edge is one strobe
``s_axis_tdata``   in     64     W     Sample or configuration beat
``s_axis_tuser``   in     3      W     Bit 0: configuration beat. Bit 1: on a sample beat, fault of the low sensor; on a
                                       configuration beat, packet header. Bit 2: fault of the high sensor (ignored on
                                       configuration beats)
``s_axis_tvalid``  in     1      W     Beat offered
``s_axis_tlast``   in     1      W     Last beat of a sample packet (ignored on configuration beats)
``s_axis_tready``  out    1      W     Beat accepted when high together with ``s_axis_tvalid``
``m_axis_tdata``   out    64     E     Estimate or status beat
``m_axis_tuser``   out    2      E     Bit 0: the frame's sensor-fault flag. Bit 1: status beat
``m_axis_tvalid``  out    1      E     Beat offered
``m_axis_tlast``   out    1      E     High on the status beat, which ends the frame's packet
``m_axis_tready``  in     1      E     Beat taken by the servo block
``scan_en``        in     1      S     Scan shift enable
``test_mode``      in     1      S     Scan mode: bypasses the reset synchronizer
``scan_in``        in     8      S     Scan chain inputs
``scan_out``       out    8      S     Scan chain outputs
=================  =====  =====  ====  ==================================================================

Both streams follow AXI4-Stream: a beat moves in a cycle where valid and ready are both high, and an offered beat
stays unchanged until it moves. ``s_axis_tready`` and every ``m_axis_`` output come straight from registers.
In functional mode ``scan_en`` and ``test_mode`` must be low.

Sample beats
------------

A frame's samples come as one packet of 256 beats, two sensors a beat, in sensor order. Beat ``j`` of the packet carries
sensors ``2j`` (low half) and ``2j+1`` (high half). Each sample is a signed 16-bit sine and cosine pair, taken from the
sensor's Hall elements.

========  ==========================================
Bits      Field
========  ==========================================
15:0      Low sensor, sine (two's complement)
31:16     Low sensor, cosine
47:32     High sensor, sine
63:48     High sensor, cosine
========  ==========================================

``s_axis_tuser`` bits 1 and 2 mark a faulty low or high sensor. A faulty sensor's sample is not used, the frame's
sensor-fault flag is set, and the sensor is counted in the status beat. ``s_axis_tlast`` marks the packet's last beat,
normally beat 255.

Configuration packets
---------------------

Configuration beats have ``s_axis_tuser[0]`` high. A packet is one header beat (``s_axis_tuser[1]`` high too) followed
by its payload beats (``s_axis_tuser[1]`` low). Configuration and sample packets share the stream and take effect in
stream order.

Header beat:

========  =============================================================================
Bits      Field
========  =============================================================================
3:0       Table: 0 registers, 1 linearity map, 2 noise map, 3 mover state; others invalid
24:16     First entry: register index, sensor (0 to 511) or mover (0 to 127)
41:32     Number of entries, 0 to 512
others    Ignored
========  =============================================================================

Each entry takes a fixed number of payload beats, and the entry address rises by one after each entry. A dropped
payload beat still takes its place in its entry.

=============  ============  ======================================================================
Table          Beats/entry   Payload
=============  ============  ======================================================================
Registers      1             The register's value (see Registers)
Linearity map  4             Beat ``k`` holds phase bins ``4k`` to ``4k+3`` of the sensor, bin ``4k+i`` in bits ``16i+15:16i``
Noise map      4             Beat ``k`` holds position bins ``2k`` (bits 31:0) and ``2k+1`` (bits 63:32);
                             each bin is a variance (bits 15:0, unsigned) and a slope (bits 31:16, signed)
Mover state    2             Beat 0: position (bits 31:0, Q16.16) and velocity (bits 55:32, Q8.16).
                             Beat 1: ``P11`` (bits 19:0), ``P12`` (bits 39:20, signed), ``P22`` (bits 59:40)
=============  ============  ======================================================================

Linearity bins are signed 16-bit phase corrections in units of 2^-16 pitch. Noise variances and slopes are in units of
2^-20 pitch squared (slopes per half-pitch bin). Covariance fields are 20 bits in units of 2^-24 pitch squared; the block
keeps their top ``COV_WIDTH`` bits.

Writing beat 1 of a mover's state marks the mover loaded and clears its lost flag. A mover whose beat 0 is written and
whose beat 1 is not keeps its old loaded flag.

Configuration errors
^^^^^^^^^^^^^^^^^^^^

Each of the following drops the beat (it is accepted and has no effect) and adds one to the configuration error count:

- a payload beat with no open packet, including every payload beat after reset until a header arrives;
- a header with an invalid table, whose payload then has no open packet;
- a payload beat whose entry address is out of range (register index not in the table below, sensor above 511, mover
  above 127);
- a register or mover-state payload beat while a frame's walk is open (see Frame sequence);
- a header that arrives while the previous packet still expects payload; the old packet ends there, and the new
  header is taken. If that header also names an invalid table, it counts two errors.

Registers
---------

Registers are 64-bit payload beats of table 0. Unused bits are ignored. After reset every register holds the value in
the last column. Covariance registers are in the same units as the state's covariance fields.

=====  ==================  ============  ===============================================================  ===========
Index  Name                Bits          Meaning                                                          Reset
=====  ==================  ============  ===============================================================  ===========
0      ``mover_count``     7:0           Movers tracked, 0 to 128; a larger value is a configuration      0
                                         error and is ignored
1      ``segment_count``   3:0           Segments in use, 1 to 8 (0 is taken as 1, above 8 as 8)          1
2      ``q11``             19:0          Process noise added to ``P11`` each frame (unsigned)             0
3      ``q12``             19:0          Process noise added to ``P12`` each frame (signed)               0
4      ``q22``             19:0          Process noise added to ``P22`` each frame (unsigned)             0
5      ``p11_ceiling``     19:0          Saturation value of ``P11``                                      all ones
6      ``p22_ceiling``     19:0          Saturation value of ``P22``                                      all ones
7      ``p12_limit``       19:0          Clamp of ``|P12|`` (unsigned)                                    all ones
8      ``valid_ceiling``   19:0          ``P11`` above this marks a mover lost                            all ones
9      ``amp_threshold``   15:0          Samples with a smaller amplitude are rejected as weak            0
16-23  ``segment[0..7]``   8:0, 31:16    First sensor of the segment (8:0) and its track position in      0
                                         whole pitches (31:16, unsigned)
=====  ==================  ============  ===============================================================  ===========

A mover at or above ``mover_count`` is not tracked and its state is not advanced, so the host loads a mover's state
again whenever it raises ``mover_count`` over it. A state written while the mover is at or above ``mover_count`` holds
only until the next frame starts, so the host writes it between the same two frames as the raise, or after the raise.
Segments must be entered in rising order of first sensor and of track position. Sensor ``s`` belongs to the last
segment in use whose first sensor is at most ``s`` (segment 0 if none), and lies at track position
``position + s - first`` pitches.

Estimate stream
---------------

Each frame sends one estimate beat per mover, in mover order 0 to ``mover_count - 1``, then one status beat with
``m_axis_tlast`` high. ``m_axis_tuser[0]`` carries the frame's sensor-fault flag on every beat of the frame, because no
estimate leaves before the frame's walk has ended.

Estimate beat (``m_axis_tuser[1]`` low):

========  ========================================================================
Bits      Field
========  ========================================================================
0         Estimate valid: the mover is loaded and not lost, and the frame's sensor-fault flag is
          clear
7:1       Mover number
31:8      Velocity, Q8.16 signed, pitches per frame
63:32     Position, Q16.16 unsigned, pitches along the track
========  ========================================================================

For a mover that was never loaded since reset, position and velocity read zero and the valid bit is low.

Status beat (``m_axis_tuser[1]`` high):

========  ================================================================================================
Bits      Field
========  ================================================================================================
7:0       Frame number, counting from 0 after reset (modulo 256)
15:8      Faulty sensors in the frame's walk (saturates at 255)
23:16     Measurements dropped because their mover had four already (saturates at 255)
31:24     Samples matched to a mover, not faulty, and rejected as weak (saturates at 255)
35:32     Strobes dropped before this frame's strobe; the frame ran one coast pass for each
36        Short frame: the walk ended by ``s_axis_tlast`` before beat 256, or by the walk timeout
37        Long frame: beat 256 came without ``s_axis_tlast``; the beats after it were dropped up to ``s_axis_tlast``
38        The walk, or the wait for the first sample beat, ended by the walk timeout
39        Overrun: the frame's strobe came while the previous frame was in progress
47:40     Sample beats dropped outside a walk, counted from the previous frame's start to this frame's start
          (saturates at 255)
55:48     Configuration errors, counted from the previous frame's start to this frame's start (saturates at 255)
63:56     Estimates of this frame whose mover is loaded and not lost (the fault flag does not clear this
          count)
========  ================================================================================================

Frame sequence
--------------

A rising edge on ``frame_strobe`` is a strobe. A sample beat that moves at least one edge after the first edge that
samples ``frame_strobe`` high belongs to that strobe. An earlier one is handled as if the strobe had not come. A
strobe that comes while no other strobe is waiting becomes the pending strobe; if a frame is in progress at that
moment, the new frame is marked as an overrun. A strobe first sampled at or before the edge at which the status beat
moves marks an overrun. A second strobe seen within two edges of the pending frame's start may become the next
pending strobe or be dropped and counted. A strobe that comes while one is already pending is dropped and counted,
up to 15, and the frame of the next strobe to be taken runs one coast pass for each before its own predict.

A frame starts when a strobe is pending, no frame is in progress and the next beat in the stream is a sample beat.
Configuration beats before that sample beat are carried out first, so a table load that the strobe interrupts is
completed. Configuration beats are not sample beats, so a load that a strobe or a packet interrupts must end within
512 cycles. Otherwise the frame starts empty, or the walk times out, and the packet that follows is dropped. If no
sample beat comes within 512 cycles of the later of the strobe and the previous frame's end, the frame starts anyway
with an empty walk (short frame, timeout bit set), so the estimates advance by the true time. A sample beat dropped
during this wait restarts it.

At the start of a frame the block runs the coast passes, then predicts every mover, and then walks the sample packet.
The walk ends at beat 256, at ``s_axis_tlast``, or when 512 cycles pass without a sample beat in the stream
(timeout). Beats after beat 256 without ``s_axis_tlast`` are dropped up to ``s_axis_tlast`` or the same timeout. A
sample beat while no strobe is pending and no walk is open is dropped, and so are the following sample beats up to
``s_axis_tlast`` or the timeout. A frame is in progress from its start until its status beat has moved on
``m_axis``. The fate of a sample beat (walked, held for the pending frame, or dropped) is decided when the beats
ahead of it have left the input, so a strobe seen before then counts for it.

A sample beat is in the stream from the first cycle in which it is offered on ``s_axis`` until it is dropped, or
until the walk has matched both its sensors against the movers, which waits for the movers' predictions at the
start of a walk. Configuration beats ahead of it do not take it out of the stream, so a register write that waits
for the frame's end never lets the dropping time out while sample beats wait behind it. A map write waits for the
lanes only behind a sensor that the walk has not yet matched, so it never lets the walk time out either. The
timeouts take effect at these edges of ``clk``:

================================  ====================================================================================
Timeout                           Edge
================================  ====================================================================================
Walk, or dropping of beats        The 512th edge after the last sample beat left the stream. A walked beat leaves at
                                  the third edge after it moved unless it is held back, and a dropped beat at the
                                  edge after it moved, so this is the 515th edge after the last walked beat moved, or
                                  the 513th after the last dropped beat moved. A sample beat on offer at that edge
                                  keeps the walk or the dropping open. Neither a strobe nor a frame's end restarts it.
Start of a pending frame with     The 513th edge after the latest of the edge that first samples ``frame_strobe``
an empty walk                     high, the edge at which the previous frame's status beat moved, and the edge at which
                                  the last dropped sample beat moved
================================  ====================================================================================

Requests that meet
------------------

========================================  ==========================================================================
Case                                      Outcome
========================================  ==========================================================================
Map write and lane read of the same       Stream order decides for each payload beat, which writes one macro word:
sensor                                    a sample beat after it sees the new word, and one before it sees the old
                                          word.
Mover-state or register write during a    Dropped and counted as a configuration error; waiting would stall the
frame's walk                              walk's own samples behind it.
Mover-state or register write after the   Waits with ``s_axis_tready`` low until the frame's status beat has moved,
walk, before the frame ends               then takes effect for the next frame. This takes a few hundred cycles.
Mover-state or register write between a   Carried out before the frame starts.
strobe and the frame's first sample
Mover-state or register write at the      May be dropped and counted, or may wait. Either outcome is allowed.
head in the cycle in which the walk
times out
Two strobes                               The first is pending, the second is dropped and counted (see Frame
                                          sequence); a strobe during a frame waits for it to end (overrun).
Sample beats of a pending frame           Wait with ``s_axis_tready`` low until the previous frame ends.
Estimate back-pressure                    Every estimate is kept. The block stops issuing final updates while its
                                          16-beat output buffer is full, so ``m_axis_tready`` low for any length of
                                          time delays the frame but never drops or reorders a beat.
Reset during a map write                  The words whose payload beats moved within the 8 edges before reset takes
                                          effect may keep their old values. No other word changes, and the host
                                          repeats those writes.
Reset during a configuration packet       The packet ends. Payload beats after reset are dropped and counted until
                                          a header arrives.
========================================  ==========================================================================

Reset
-----

``rst_n`` is sampled by a two-stage synchronizer on ``clk``, so both assertion and release take effect at the block's
logic on the second rising edge of ``clk`` after the change; the clock must run during reset. From that edge on, and
while reset lasts, ``s_axis_tready`` and ``m_axis_tvalid`` are low, so no port accepts or offers a transfer while the
logic behind it is in reset. A beat that moved before that edge is lost with the rest of the block's state.

Reset returns every register to its reset value: no frame is in progress, no strobe is pending, no packet is open,
the mover count is zero and every mover is unloaded, so no estimate leaves until the host loads the movers and the
count again. A strobe needs ``frame_strobe`` sampled low after reset and then high, so a pin that is high when reset
ends makes no strobe. The linearity, noise and state memories keep their contents. Every register, ``s_axis_tready``'s
included, is cleared by the synchronized reset, so ``s_axis_tready`` rises at the first edge at which the logic is out
of reset (the third edge after ``rst_n`` rises), and a beat offered from then on is accepted at the next edge.

In scan mode (``test_mode`` high) the synchronizer is bypassed and ``rst_n`` acts directly, so the tester controls
reset.

Timing at the ports
-------------------

===================  ============================================  ==================
Ports                Budget in functional mode                     Scan shift
===================  ============================================  ==================
``s_axis_*``         3.3 ns input and output delay                 8 ns
``frame_strobe``     4.6 ns input delay                            8 ns
``m_axis_*``         4.2 ns input and output delay                 8 ns
scan ports, others   2 ns                                          8 ns
===================  ============================================  ==================
