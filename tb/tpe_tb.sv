// Self-checking top-level testbench for rubellite_tpe, driven by the case files in tests/cases/NAME
`timescale 1ns/1ps

module tpe_tb;

  localparam int BEAT_DEPTH = 1 << 16;
  localparam int EXPECT_DEPTH = 1 << 15;
  localparam int STROBE_DEPTH = 1 << 12;
  localparam int READY_DEPTH = 1 << 16;
  localparam int META_DEPTH = 16;
  localparam int QUIET_CYCLES = 2000;
  localparam int HARD_LIMIT = 2_000_000;
  localparam int QUEUE_LATENCY = 32;
  localparam int REPORT_LIMIT = 10;
  localparam int LINGER_CYCLES = 50;
  localparam int PEAK_FRAME = 4;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic frame_strobe = 1'b0;
  logic [63:0] s_axis_tdata = '0;
  logic [2:0] s_axis_tuser = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tlast = 1'b0;
  wire s_axis_tready;
  wire [63:0] m_axis_tdata;
  wire [1:0] m_axis_tuser;
  wire m_axis_tvalid;
  wire m_axis_tlast;
  logic m_axis_tready = 1'b1;
  wire [7:0] scan_out;

  rubellite_tpe dut (
    .clk(clk),
    .rst_n(rst_n),
    .frame_strobe(frame_strobe),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tready(m_axis_tready),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  // case files
  logic [127:0] beat_records [BEAT_DEPTH];
  logic [127:0] expect_records [EXPECT_DEPTH];
  logic [63:0] strobe_records [STROBE_DEPTH];
  logic [63:0] ready_records [READY_DEPTH];
  logic [63:0] meta_records [META_DEPTH];

  int beat_count = 0;
  int expect_count = 0;
  int strobe_count = 0;
  int ready_count = 0;
  int watchdog = -1;

  string test_name = "";
  string run_name = "";
  string next_cases[$];
  real period_ns = 8.333;
  realtime high_ns = 4.166;
  realtime low_ns = 4.167;
  int ready_percent = 0;
  int unsigned lfsr = 32'h1d87_2b41;

  int errors = 0;
  int first_error_cycle = 0;
  bit loaded = 1'b0;

  function automatic void report(input int cycle_now, input string message);
    if (errors == 0) first_error_cycle = cycle_now;
    errors++;
    if (errors <= REPORT_LIMIT) $display("ERROR cycle %0d: %s", cycle_now, message);
  endfunction

  function automatic string describe(input logic [66:0] beat);
    if (beat[65])
      return {$sformatf("status frame %0d faulty %0d full %0d weak %0d coasts %0d short %0b long %0b timeout %0b ",
                        beat[7:0], beat[15:8], beat[23:16], beat[31:24], beat[35:32], beat[36], beat[37], beat[38]),
              $sformatf("overrun %0b outside %0d config_errors %0d valid %0d fault_flag %0b tlast %0b",
                        beat[39], beat[47:40], beat[55:48], beat[63:56], beat[64], beat[66])};
    return $sformatf("estimate mover %0d valid %0b velocity %0d position %0d.%05d (0x%08h) fault_flag %0b tlast %0b",
                     beat[7:1], beat[0], $signed(beat[31:8]), beat[63:48], (64'(beat[47:32]) * 64'd100000) >> 16,
                     beat[63:32], beat[64], beat[66]);
  endfunction

  // strobe records: kind 1 is high for one cycle, kind 2 is held high for [59:32] cycles
  function automatic int strobe_first(input int index);
    return int'(strobe_records[index][31:0]);
  endfunction

  function automatic int strobe_last(input int index);
    if (strobe_records[index][63:60] == 4'h2) return strobe_first(index) + int'(strobe_records[index][59:32]) - 1;
    return strobe_first(index);
  endfunction

  // case files
  task automatic load_case();
    string folder;

    // clear first, because gate-level runs start variables from random values
    for (int i = 0; i < BEAT_DEPTH; i++) beat_records[i] = '0;
    for (int i = 0; i < EXPECT_DEPTH; i++) expect_records[i] = '0;
    for (int i = 0; i < STROBE_DEPTH; i++) strobe_records[i] = '0;
    for (int i = 0; i < READY_DEPTH; i++) ready_records[i] = '0;
    for (int i = 0; i < META_DEPTH; i++) meta_records[i] = '0;

    folder = {"tests/cases/", test_name, "/"};
    $readmemh({folder, "beats.hex"}, beat_records);
    $readmemh({folder, "expect.hex"}, expect_records);
    $readmemh({folder, "strobes.hex"}, strobe_records);
    $readmemh({folder, "ready.hex"}, ready_records);
    $readmemh({folder, "meta.hex"}, meta_records);

    // record counts up to the end record; a kind of 0 means the file was missing or ran out
    beat_count = -1;
    for (int i = 0; i < BEAT_DEPTH; i++) begin
      if (beat_records[i][127:124] == 4'hf) beat_count = i;
      else if (beat_records[i][127:124] != 4'h1 && beat_records[i][127:124] != 4'h2) begin
        if (beat_records[i][127:124] != 4'h0)
          report(-8, $sformatf("beats.hex record %0d has kind %0h", i, beat_records[i][127:124]));
        break;
      end
      if (beat_count >= 0) break;
    end
    expect_count = -1;
    for (int i = 0; i < EXPECT_DEPTH; i++) begin
      if (expect_records[i][127:124] == 4'hf) expect_count = i;
      else if (expect_records[i][127:124] != 4'h1) begin
        if (expect_records[i][127:124] != 4'h0)
          report(-8, $sformatf("expect.hex record %0d has kind %0h", i, expect_records[i][127:124]));
        break;
      end
      if (expect_count >= 0) break;
    end
    strobe_count = -1;
    for (int i = 0; i < STROBE_DEPTH; i++) begin
      if (strobe_records[i][63:60] == 4'hf) strobe_count = i;
      else if (strobe_records[i][63:60] != 4'h1 && strobe_records[i][63:60] != 4'h2) begin
        if (strobe_records[i][63:60] != 4'h0)
          report(-8, $sformatf("strobes.hex record %0d has kind %0h", i, strobe_records[i][63:60]));
        break;
      end else if (strobe_records[i][63:60] == 4'h2 && strobe_records[i][59:32] == 0)
        report(-8, $sformatf("strobes.hex record %0d holds the strobe for no cycle", i));
      else if (i > 0 && strobe_first(i) <= strobe_last(i - 1) + 1)
        report(-8, $sformatf("strobes.hex record %0d does not start after a low cycle", i));
      if (strobe_count >= 0) break;
    end
    ready_count = -1;
    for (int i = 0; i < READY_DEPTH; i++) begin
      if (ready_records[i][63:60] == 4'hf) ready_count = i;
      else if (ready_records[i][63:60] != 4'h1) begin
        if (ready_records[i][63:60] != 4'h0)
          report(-8, $sformatf("ready.hex record %0d has kind %0h", i, ready_records[i][63:60]));
        break;
      end
      if (ready_count >= 0) break;
    end
    watchdog = -1;
    for (int i = META_DEPTH - 1; i >= 0; i--)
      if (meta_records[i][63:60] == 4'h1) watchdog = int'(meta_records[i][31:0]);

    if (beat_count < 0) report(-8, {folder, "beats.hex is missing or has no end record"});
    if (expect_count < 0) report(-8, {folder, "expect.hex is missing or has no end record"});
    if (strobe_count < 0) report(-8, {folder, "strobes.hex is missing or has no end record"});
    if (ready_count < 0) report(-8, {folder, "ready.hex is missing or has no end record"});
    if (watchdog < 0) report(-8, {folder, "meta.hex is missing or has no watchdog record"});

    if (errors != 0) begin
      $display("BENCH FAIL: %0d errors in the case files", errors);
      $fatal(1, "case files of '%s' unusable", test_name);
    end
    $display("test %s: %0d input records, %0d expected beats, %0d strobes, watchdog at cycle %0d, clock %0.3f ns%s",
             test_name, beat_count, expect_count, strobe_count, watchdog, period_ns,
             ready_percent != 0 ? $sformatf(", m_axis_tready %0d%%", ready_percent) : "");
  endtask

  // settings
  initial begin
    int period_ps;
    int high_ps;
    string then_list;
    int from;

    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.333;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    high_ns = high_ps / 1000.0;
    low_ns = (period_ps - high_ps) / 1000.0;

    if (!$value$plusargs("test=%s", test_name)) report(-8, "no +test=NAME given");
    if ($value$plusargs("ready_percent=%d", ready_percent) && (ready_percent < 1 || ready_percent > 99))
      report(-8, $sformatf("+ready_percent=%0d is outside 1 to 99", ready_percent));
    run_name = test_name;

    // cases that follow in the same run
    if ($value$plusargs("then=%s", then_list)) begin
      from = 0;
      for (int i = 0; i <= then_list.len(); i++)
        if (i == then_list.len() || then_list[i] == ",") begin
          if (i > from) next_cases.push_back(then_list.substr(from, i - 1));
          from = i + 1;
        end
    end

    load_case();
    frame_strobe = strobe_count > 0 && strobe_first(0) <= -8;
    loaded = 1'b1;
  end

  // clock
  initial begin
    wait (loaded);
    forever begin
      #(low_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // Everything below runs at the falling edge and works on the coming rising edge, numbered `cycle`. Inputs
  // change half a period away from the edge that samples them, and outputs are read after they have settled.
  int cycle = -8;

  // input stream
  int record_index = 0;
  bit offering = 1'b0;
  int last_accept = -1;
  int offer_floor = 0;
  bit reset_planned = 1'b0;
  int reset_fall = 0;
  int reset_rise = 0;
  int low_from = -6;
  int low_to = 1;
  int accept_by = 3;

  // strobes and output readiness
  int strobe_index = 0;
  int ready_index = 0;
  int last_input_event = 0;

  // output checking
  int expect_index = 0;
  int last_output = 0;
  bit previous_stall = 1'b0;
  logic [66:0] previous_beat = '0;
  bit complete = 1'b0;

  // figures
  int frame_start = -1;
  int frame_cycles = 0;
  int frames_started = 0;
  bit peak_open = 1'b0;
  int peak_samples = 0;
  realtime peak_start_ns = -1.0;
  realtime peak_end_ns = -1.0;

  task automatic finish_run(input string reason);
    $display("FIGURE frame_cycles %0d", frame_cycles);
    if (run_name == "workload") begin
      if (peak_end_ns < 0.0) report(cycle, $sformatf("power window: frame %0d never ended its sample packet", PEAK_FRAME));
      else begin
        $display("FIGURE peak_start_ns %0d", $rtoi(peak_start_ns));
        $display("FIGURE peak_end_ns %0d", $rtoi(peak_end_ns));
      end
    end
    $display("%0d beats received of %0d expected, %0d of %0d input records sent, ended at cycle %0d (%s)",
             expect_index, expect_count, record_index, beat_count, cycle, reason);
    if (errors != 0) begin
      $display("BENCH FAIL: %0d errors, first at cycle %0d%s", errors, first_error_cycle,
               test_name != run_name ? {" of case ", test_name} : "");
      $fatal(1, "test %s failed", test_name);
    end
    $display("BENCH PASS");
    $finish;
  endtask

  // The next case of the run starts with the bench's initial reset, and its cycles count from that reset as in
  // the first case. A strobe held high from before the reset starts the case that many cycles early.
  task automatic start_next_case();
    $display("%0d beats received of %0d expected, %0d of %0d input records sent, ended at cycle %0d (complete)",
             expect_index, expect_count, record_index, beat_count, cycle);
    test_name = next_cases.pop_front();
    load_case();

    cycle = -9;
    if (strobe_count > 0 && strobe_first(0) < -8) cycle = strobe_first(0) - 1;
    record_index = 0;
    offering = 1'b0;
    last_accept = -1;
    offer_floor = 0;
    reset_planned = 1'b0;
    reset_fall = 0;
    reset_rise = 0;
    low_from = -6;
    low_to = 1;
    accept_by = 3;
    strobe_index = 0;
    ready_index = 0;
    last_input_event = 0;
    m_axis_tready = 1'b1;
    expect_index = 0;
    last_output = 0;
    previous_stall = 1'b0;
    complete = 1'b0;
    frame_start = -1;
    peak_open = 1'b0;
  endtask

  always @(negedge clk) begin
    logic [127:0] record;
    logic [127:0] expected;
    logic [66:0] beat;
    bit in_reset;
    int not_before;

    cycle++;

    // initial reset of a following case, its release, then the next reset record
    if (cycle == -8) rst_n = 1'b0;
    if (cycle == reset_rise) rst_n = 1'b1;
    if (!offering && record_index < beat_count && beat_records[record_index][127:124] == 4'h2 && cycle > reset_rise)
    begin
      record = beat_records[record_index];
      if (!reset_planned) begin
        reset_planned = 1'b1;
        reset_fall = last_accept + (record[119:96] == 0 ? 1 : int'(record[119:96]));
        if (reset_fall < cycle) reset_fall = cycle;
        if (record[95:64] < 4) report(cycle, $sformatf("reset record %0d is shorter than 4 cycles", record_index));
      end
      if (cycle == reset_fall) begin
        rst_n = 1'b0;
        reset_planned = 1'b0;
        reset_rise = cycle + int'(record[95:64]);
        low_from = cycle + 2;
        low_to = reset_rise + 1;
        accept_by = reset_rise + 3;
        offer_floor = cycle + 2;
        frame_start = -1;
        peak_open = 1'b0;
        last_input_event = reset_rise;
        record_index++;
      end
    end

    // sample stream
    if (!offering && record_index < beat_count && beat_records[record_index][127:124] == 4'h1) begin
      record = beat_records[record_index];
      not_before = int'(record[119:96]);
      if (cycle >= not_before && cycle >= offer_floor && cycle > last_accept) begin
        offering = 1'b1;
        s_axis_tdata = record[63:0];
        s_axis_tuser = record[66:64];
        s_axis_tlast = record[68];
      end
    end
    s_axis_tvalid = offering;

    // frame strobe
    frame_strobe = 1'b0;
    if (strobe_index < strobe_count && cycle >= strobe_first(strobe_index)) begin
      frame_strobe = 1'b1;
      last_input_event = cycle;
      if (cycle >= strobe_last(strobe_index)) strobe_index++;
    end

    // output readiness
    if (ready_percent != 0) begin
      lfsr ^= lfsr << 13;
      lfsr ^= lfsr >> 17;
      lfsr ^= lfsr << 5;
      m_axis_tready = (lfsr % 100) < ready_percent;
    end else
      while (ready_index < ready_count && cycle >= int'(ready_records[ready_index][59:32])) begin
        m_axis_tready = ready_records[ready_index][0];
        last_input_event = cycle;
        ready_index++;
      end

    // port rules
    in_reset = cycle >= low_from && cycle <= low_to;
    if (cycle >= -6 && ($isunknown(s_axis_tready) || $isunknown(m_axis_tvalid)))
      report(cycle, $sformatf("unknown value on s_axis_tready (%b) or m_axis_tvalid (%b)", s_axis_tready, m_axis_tvalid));
    if (in_reset && (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0))
      report(cycle, $sformatf("s_axis_tready %b and m_axis_tvalid %b must be low while the block is in reset",
                              s_axis_tready, m_axis_tvalid));
    beat = {m_axis_tlast, m_axis_tuser, m_axis_tdata};
    if (previous_stall && !in_reset) begin
      if (m_axis_tvalid !== 1'b1)
        report(cycle, "m_axis_tvalid fell before its beat moved");
      else if (beat !== previous_beat)
        report(cycle, $sformatf("m_axis beat changed while stalled: was %h, now %h", previous_beat, beat));
    end
    previous_stall = m_axis_tvalid === 1'b1 && m_axis_tready === 1'b0;
    previous_beat = beat;
    if (cycle == accept_by && s_axis_tvalid && s_axis_tready !== 1'b1)
      report(cycle, "the beat offered in the first cycle after reset was not accepted");

    // input beat moves
    if (s_axis_tvalid && s_axis_tready === 1'b1) begin
      record = beat_records[record_index];
      if (record[123]) begin
        frames_started++;
        if (frame_start < 0) frame_start = cycle;
        if (frames_started == PEAK_FRAME) begin
          peak_open = 1'b1;
          peak_samples = 0;
          peak_start_ns = $realtime + low_ns + QUEUE_LATENCY * period_ns;
        end
      end
      if (peak_open && !record[64]) begin
        peak_samples++;
        if (record[68] || peak_samples == 256) begin
          peak_open = 1'b0;
          peak_end_ns = $realtime + low_ns;
        end
      end
      offering = 1'b0;
      last_accept = cycle;
      last_input_event = cycle;
      record_index++;
    end

    // output beat moves. The initial reset takes effect at the second edge with rst_n low, so the outputs are
    // judged from the edge after it: before then the registers hold their random power-up values.
    if (m_axis_tvalid === 1'b1 && m_axis_tready && cycle >= -6) begin
      if (expect_index >= expect_count)
        report(cycle, $sformatf("extra beat %0d: %h (%s)", expect_index, beat, describe(beat)));
      else begin
        expected = expect_records[expect_index];
        if (beat !== expected[66:0])
          report(cycle, $sformatf("beat %0d mismatch\n  expected %h: %s\n  got      %h: %s", expect_index,
                                  expected[66:0], describe(expected[66:0]), beat, describe(beat)));
      end
      expect_index++;
      last_output = cycle;
      if (m_axis_tuser[1] && m_axis_tlast && frame_start >= 0) begin
        if (cycle - frame_start > frame_cycles) frame_cycles = cycle - frame_start;
        frame_start = -1;
      end
    end

    // completion and watchdogs
    if (!complete && expect_index >= expect_count && record_index >= beat_count && strobe_index >= strobe_count
        && cycle > reset_rise)
      complete = 1'b1;
    if (errors != 0 && cycle >= first_error_cycle + LINGER_CYCLES) finish_run("stopped after an error");
    else if (!complete && cycle > watchdog) begin
      report(cycle, $sformatf("watchdog: not complete by cycle %0d", watchdog));
      finish_run("watchdog");
    end else if (cycle > HARD_LIMIT) begin
      report(cycle, "hard cycle limit reached");
      finish_run("hard limit");
    end else if (complete && cycle >= last_output + QUIET_CYCLES && cycle >= last_input_event + QUIET_CYCLES) begin
      if (next_cases.size() != 0) start_next_case();
      else finish_run("complete");
    end
  end

endmodule
