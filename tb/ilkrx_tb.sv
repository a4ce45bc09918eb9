// ============================================================================
// ilkrx_tb.sv -- self-checking top-level testbench of ilkrx
// ============================================================================

module ilkrx_tb;

  import ilkrx_tb_pkg::*;
  import ilkrx_tb_model_pkg::*;

  // ==========================================================================
  // Design ports
  // ==========================================================================

  logic                    clk         = 1'b0;
  logic                    rst_n       = 1'b0;
  logic                    pcs_valid   = 1'b0;
  logic [7:0]              pcs_ctrl    = '0;
  logic [511:0]            pcs_data    = '0;
  logic                    seg_valid;
  logic                    seg_ready   = 1'b0;
  logic [511:0]            seg_data;
  logic [2:0]              seg_enable;
  logic [8:0]              seg_last;
  logic [23:0]             seg_channel;
  logic [2:0]              seg_sop;
  logic [2:0]              seg_eop;
  logic [8:0]              seg_empty;
  logic [2:0]              seg_error;
  logic [NUM_CHANNELS-1:0] fc_chan_xoff;
  logic                    fc_link_xoff;
  logic                    pclk        = 1'b0;
  logic                    presetn     = 1'b0;
  logic                    apb_psel    = 1'b0;
  logic                    apb_penable = 1'b0;
  logic                    apb_pwrite  = 1'b0;
  logic [11:0]             apb_paddr   = '0;
  logic [31:0]             apb_pwdata  = '0;
  logic [31:0]             apb_prdata;
  logic                    apb_pready;
  logic                    apb_pslverr;
  logic                    scan_en     = 1'b0;
  logic [15:0]             scan_in     = '0;
  logic [15:0]             scan_out;

  ilkrx dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .pcs_valid    (pcs_valid),
    .pcs_ctrl     (pcs_ctrl),
    .pcs_data     (pcs_data),
    .seg_valid    (seg_valid),
    .seg_ready    (seg_ready),
    .seg_data     (seg_data),
    .seg_enable   (seg_enable),
    .seg_last     (seg_last),
    .seg_channel  (seg_channel),
    .seg_sop      (seg_sop),
    .seg_eop      (seg_eop),
    .seg_empty    (seg_empty),
    .seg_error    (seg_error),
    .fc_chan_xoff (fc_chan_xoff),
    .fc_link_xoff (fc_link_xoff),
    .pclk         (pclk),
    .presetn      (presetn),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ==========================================================================
  // Run settings and verdict
  // ==========================================================================

  real    period_ns     = 0.952;
  string  test_name     = "workload";
  int     seed          = 1;
  int     errors        = 0;
  int     cycle         = 0;
  realtime watchdog_ns  = 150000.0;

  function automatic void fail(string text);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, text);
    $error("%s", text);
  endfunction

  function automatic void check(bit condition, string text);
    if (!condition)
      fail(text);
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // pclk is offset by an odd fraction so that its edges sweep across clk
  initial begin
    #3.137;
    forever #5.0 pclk = ~pclk;
  end

  // ==========================================================================
  // Bench state
  // ==========================================================================

  link_source     src;
  reference_model model;

  // Reset tracking in clk cycles
  int      rst_low_count   = 0;
  int      rst_high_count  = 0;
  int      purge_cycle     = -1;
  bit      junk_allowed    = 0;
  bit      live_at_fall    = 0;
  beat_t   reset_beats[$];

  // Segment bus policy and monitor
  int      ready_percent   = 100;
  bit      ready_script[$];
  actual_t actual[$];
  int      transfers       = 0;
  int      ready_drops     = 0;
  int      eop_total[256];
  int      eop_clean[256];
  int      sop_total[256];
  int      sop_clean[256];
  int      words_total[256];
  bit      held_valid      = 0;
  logic [511:0] held_data;
  logic [2:0]   held_enable;
  logic [8:0]   held_last;
  logic [23:0]  held_channel;
  logic [2:0]   held_sop;
  logic [2:0]   held_eop;
  logic [8:0]   held_empty;
  logic [2:0]   held_error;

  // Segments kept for directed checks
  typedef struct {
    int transfer;
    int channel;
    bit sop;
    bit eop;
    bit error;
    int words;
    int empty;
  } segment_record_t;

  bit              record_segments = 0;
  segment_record_t recorded[$];

  // Comparison state
  int      output_beat     = -1;
  bit      sop_error_due   = 0;
  int      suspects[$];
  bit      latency_check   = 0;
  int      latency_max     = 0;
  int      latency_beat    = -1;
  int      latency_first   = -1;
  int      fc_quiet_until  = 0;

  // Window for throughput figures
  int      window_start    = -1;
  int      window_end      = -1;
  int      window_in       = 0;
  int      window_out      = 0;
  int      window_words    = 0;
  int      window_entries  = 0;
  int      last_transfer   = -1;

  // Coverage of the stimulus
  int      words_compared  = 0;
  int      packets_seen    = 0;
  int      packets_failed  = 0;
  int      aborts_seen     = 0;
  int      held_seen       = 0;
  int      two_segments    = 0;
  int      three_segments  = 0;
  int      fc_changes      = 0;
  logic [NUM_CHANNELS-1:0] fc_last = '1;

  // ==========================================================================
  // Monitor of one sampled cycle
  // ==========================================================================

  function automatic void take_transfer();
    int start;
    int total;
    int last;
    actual_t word;

    check(seg_enable inside {3'b001, 3'b011, 3'b111}, $sformatf("seg_enable %b is not 001, 011 or 111", seg_enable));
    total = 0;
    for (int s = 0; s < 3; s++)
      if (seg_enable[s])
        total = int'(seg_last[3*s +: 3]) + 1;

    start = 0;
    for (int s = 0; s < 3; s++) begin
      if (!seg_enable[s])
        continue;
      last = int'(seg_last[3*s +: 3]);
      if (last < start) begin
        fail($sformatf("segment %0d ends in lane %0d before its start in lane %0d", s, last, start));
        return;
      end
      check(seg_eop[s] || seg_empty[3*s +: 3] == 0, $sformatf("segment %0d has seg_empty %0d without seg_eop", s, seg_empty[3*s +: 3]));
      if (seg_eop[s]) begin
        eop_total[seg_channel[8*s +: 8]]++;
        if (!seg_error[s])
          eop_clean[seg_channel[8*s +: 8]]++;
      end
      if (seg_sop[s]) begin
        sop_total[seg_channel[8*s +: 8]]++;
        if (!seg_error[s])
          sop_clean[seg_channel[8*s +: 8]]++;
      end
      words_total[seg_channel[8*s +: 8]] += last - start + 1;
      if (record_segments) begin
        segment_record_t record;
        record.transfer = transfers;
        record.channel = int'(seg_channel[8*s +: 8]);
        record.sop = seg_sop[s];
        record.eop = seg_eop[s];
        record.error = seg_error[s];
        record.words = last - start + 1;
        record.empty = int'(seg_empty[3*s +: 3]);
        recorded.push_back(record);
      end
      for (int lane = start; lane <= last; lane++) begin
        word = '0;
        word.data = seg_data[64*lane +: 64];
        word.channel = seg_channel[8*s +: 8];
        word.sop = seg_sop[s] && lane == start;
        word.eop = seg_eop[s] && lane == last;
        word.empty = seg_empty[3*s +: 3];
        word.segment_error = seg_error[s];
        word.segment_sop = seg_sop[s];
        word.segment_eop = seg_eop[s];
        word.segment_first = lane == start;
        word.segment_last = lane == last;
        word.output_first = lane == 0;
        word.output_words = 4'(total);
        word.cycle = cycle;
        actual.push_back(word);
      end
      start = last + 1;
    end
    transfers++;
    if (seg_enable == 3'b011)
      two_segments++;
    if (seg_enable == 3'b111)
      three_segments++;
    last_transfer = cycle;
    if (cycle >= window_start && cycle < window_end) begin
      window_out++;
      window_words += total;
    end
  endfunction

  function automatic void check_hold();
    if (!held_valid)
      return;
    check(seg_valid, "seg_valid fell while seg_ready was low");
    check(seg_data == held_data && seg_enable == held_enable && seg_last == held_last && seg_channel == held_channel &&
          seg_sop == held_sop && seg_eop == held_eop && seg_empty == held_empty && seg_error == held_error,
          "segment bus changed while seg_valid was high and seg_ready low");
  endfunction

  function automatic void remember_hold(bit stalled);
    held_valid = stalled;
    held_data = seg_data;
    held_enable = seg_enable;
    held_last = seg_last;
    held_channel = seg_channel;
    held_sop = seg_sop;
    held_eop = seg_eop;
    held_empty = seg_empty;
    held_error = seg_error;
  endfunction

  // ==========================================================================
  // Comparison against the reference model
  // ==========================================================================

  function automatic void compare_word(actual_t a, expect_t e);
    string where;
    int    reference;
    int    latency;

    where = $sformatf("beat %0d lane %0d channel %0d", e.beat, e.lane, e.channel);

    // Word contents
    if (a.data != e.data || a.channel != e.channel) begin
      fail($sformatf("%s: got data %h channel %0d, expected data %h", where, a.data, a.channel, e.data));
      return;
    end
    check(a.sop == e.sop, $sformatf("%s: sop %0d, expected %0d", where, a.sop, e.sop));
    check(a.eop == e.eop, $sformatf("%s: eop %0d, expected %0d", where, a.eop, e.eop));
    if (a.eop && e.eop)
      check(a.empty == e.empty, $sformatf("%s: seg_empty %0d, expected %0d", where, a.empty, e.empty));

    words_compared++;
    if (e.eop) begin
      packets_seen++;
      if (e.error)
        packets_failed++;
    end
    if (e.sop && e.aborting)
      aborts_seen++;

    // Segment error flag. A SOP segment without EOP carries the packet's
    // error flag at its SOP word. seg_error is undefined on a segment with
    // neither, so it is not compared there.
    if (a.segment_first)
      sop_error_due = e.sop && e.sop_error;
    if (a.segment_last) begin
      if (a.segment_eop)
        check(a.segment_error == e.error, $sformatf("%s: seg_error %0d at EOP, expected %0d", where, a.segment_error, e.error));
      else if (a.segment_sop)
        check(a.segment_error == sop_error_due, $sformatf("%s: seg_error %0d on a SOP segment without EOP, expected %0d",
                                                          where, a.segment_error, sop_error_due));
      if (a.segment_sop && a.segment_error)
        suspects.push_back(int'(e.packet));
    end

    // One received beat per output beat, the lane-7 word aside
    if (a.output_first)
      output_beat = e.beat;
    else if (int'(e.beat) != output_beat)
      fail($sformatf("%s: output beat mixes words of received beats %0d and %0d", where, output_beat, e.beat));
    if (a.output_first && !e.first) begin
      held_seen++;
      check(e.lane == 3'd7 && a.output_words == 1, $sformatf("%s: output beat starts inside a received beat", where));
      check(!model.beat_followed[int'(e.beat)], $sformatf("%s: lane-7 word held although the next beat followed at once", where));
    end

    // Latency while seg_ready is held high. A lane-7 word whose beat was not
    // followed at once counts from the next beat, also when it is the only
    // word of its beat.
    if (latency_check && !e.timeout && e.epoch == 16'(model.epoch)) begin
      reference = -1;
      if (e.lane == 3'd7 && !model.beat_followed[int'(e.beat)]) begin
        if (model.beat_cycle.exists(int'(e.beat) + 1))
          reference = model.beat_cycle[int'(e.beat) + 1];
      end else begin
        reference = model.beat_cycle[int'(e.beat)];
      end
      if (reference >= 0) begin
        latency = int'(a.cycle) - reference;
        if (latency > latency_max)
          latency_max = latency;
        check(latency <= LATENCY_LIMIT, $sformatf("%s: latency %0d cycles, limit %0d", where, latency, LATENCY_LIMIT));
      end
    end
    if (int'(e.beat) == latency_beat && e.first && latency_first < 0)
      latency_first = int'(a.cycle) - model.beat_cycle[int'(e.beat)];
    if (e.first && int'(a.cycle) >= window_start && int'(a.cycle) < window_end)
      window_entries++;
  endfunction

  function automatic void compare_queues();
    actual_t a;
    expect_t e;
    while (actual.size() > 0 && model.expected.size() > 0) begin
      a = actual.pop_front();
      e = model.expected.pop_front();
      compare_word(a, e);
    end
    while (model.complaints.size() > 0)
      fail($sformatf("bench stimulus: %s", model.complaints.pop_front()));
  endfunction

  // Words of beats taken before a core reset may or may not leave
  function automatic void purge_old_words();
    expect_t kept[$];
    foreach (model.expected[i])
      if (model.expected[i].epoch == 16'(model.epoch))
        kept.push_back(model.expected[i]);
    model.expected = kept;
    check(actual.size() == 0, $sformatf("%0d words left the segment bus after the core reset took effect", actual.size()));
    actual.delete();
  endfunction

  // ==========================================================================
  // Flow status check
  // ==========================================================================

  function automatic void check_flow_status();
    logic [NUM_CHANNELS-1:0] value;
    logic [NUM_CHANNELS-1:0] known;
    model.fc_expected(cycle, value, known);
    if (fc_chan_xoff != fc_last)
      fc_changes++;
    fc_last = fc_chan_xoff;
    if (((fc_chan_xoff ^ value) & known) != '0)
      fail($sformatf("fc_chan_xoff %h, expected %h on the bits %h", fc_chan_xoff, value, known));
  endfunction

  // ==========================================================================
  // Beat driver
  // ==========================================================================

  // Inputs change a quarter period after the clock edge, so that flops on a
  // gated or buffered clock never see them early.
  beat_t next_beat  = '0;
  bit    next_ready = 0;

  function automatic void drive_cycle();
    beat_t beat;
    beat = '0;
    if (rst_n && rst_high_count >= 3) begin
      if (src.beats.size() > 0)
        beat = src.beats.pop_front();
      if (beat.valid)
        model.beat_in(cycle, beat.ctrl, beat.data);
      else
        model.idle_in(cycle);
      if (cycle >= window_start && cycle < window_end && beat.valid && beat.ctrl != 8'hFF)
        window_in++;
    end else if (!rst_n && reset_beats.size() > 0) begin
      beat = reset_beats.pop_front();
    end else if (junk_allowed) begin
      beat.valid = 1;
      beat.ctrl = 8'($urandom());
      beat.data = {16{$urandom()}};
    end
    if (!beat.valid) begin
      beat.ctrl = 8'($urandom());
      beat.data = {16{$urandom()}};
    end
    next_beat = beat;
  endfunction

  function automatic void drive_ready();
    bit ready;
    if (ready_script.size() > 0)
      ready = ready_script.pop_front();
    else
      ready = ready_percent >= 100 || (ready_percent > 0 && $urandom_range(99) < ready_percent);
    next_ready = ready;
  endfunction

  // ==========================================================================
  // clk cycle: sample, compare, drive
  // ==========================================================================

  always @(posedge clk) begin
    bit live;

    // Reset seen at this edge
    if (!rst_n) begin
      rst_low_count++;
      if (rst_low_count == 1)
        live_at_fall = rst_high_count > 4;
      rst_high_count = 0;
      if (rst_low_count == 1) begin
        purge_cycle = cycle + 6;
        model.core_reset(cycle);
        src.reset_link();
      end
    end else begin
      rst_high_count++;
      rst_low_count = 0;
    end

    // Outputs of the cycle that ends here
    live = rst_high_count > 4 || (rst_low_count > 0 && cycle < purge_cycle && live_at_fall);
    if (live) begin
      check_hold();
      if (seg_valid && !seg_ready && last_transfer == cycle - 1)
        ready_drops++;
      if (seg_valid && seg_ready)
        take_transfer();
      remember_hold(seg_valid && !seg_ready && rst_high_count > 4);
    end else begin
      held_valid = 0;
    end
    if (rst_low_count >= 5) begin
      check(!seg_valid, "seg_valid high during core reset");
      check(fc_link_xoff, "fc_link_xoff low during core reset");
      check(&fc_chan_xoff, "fc_chan_xoff not all ones during core reset");
    end
    if (rst_high_count > 8 && cycle >= fc_quiet_until)
      check_flow_status();
    if (cycle == purge_cycle)
      purge_old_words();
    compare_queues();

    // Next cycle
    cycle++;
    drive_cycle();
    drive_ready();
    #(period_ns * 0.25);
    pcs_valid = next_beat.valid;
    pcs_ctrl = next_beat.ctrl;
    pcs_data = next_beat.data;
    seg_ready = next_ready;
  end

  // ==========================================================================
  // APB
  // ==========================================================================

  int presetn_low_count = 0;

  always @(posedge pclk) begin
    if (!presetn)
      presetn_low_count++;
    else
      presetn_low_count = 0;
    if (presetn_low_count >= 4)
      check(!apb_pready, "apb_pready high during APB reset");
  end

  // APB inputs change 1 ns after the pclk edge
  task automatic apb_drive(bit select, bit enable);
    #1.0;
    apb_psel = select;
    apb_penable = enable;
  endtask

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] value,
                            output logic [31:0] data, output bit slverr);
    int waited;
    bit ready;
    @(posedge pclk);
    #1.0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = value;
    apb_drive(1, 0);
    @(posedge pclk);
    apb_drive(1, 1);
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
    end while (!(apb_pready && presetn) && waited < 60);
    data = apb_prdata;
    slverr = apb_pslverr;
    ready = apb_pready;
    apb_drive(0, 0);
    if (!ready)
      fail($sformatf("APB %s of 0x%03h got no apb_pready in 60 pclk cycles", write ? "write" : "read", address));
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] value);
    logic [31:0] data;
    bit          slverr;
    apb_access(1, address, value, data, slverr);
    check(!slverr, $sformatf("APB write of 0x%03h ended with apb_pslverr", address));
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] data);
    bit slverr;
    apb_access(0, address, '0, data, slverr);
    check(!slverr, $sformatf("APB read of 0x%03h ended with apb_pslverr", address));
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] value, string name);
    logic [31:0] data;
    apb_read(address, data);
    check(data == value, $sformatf("%s (0x%03h) reads 0x%08h, expected 0x%08h", name, address, data, value));
  endtask

  // Register writes that the model must follow
  task automatic write_max_length(int value);
    apb_write(REG_MAX_LENGTH, value);
    model.max_length = value & 16'h3FFF;
  endtask

  task automatic write_hold_timeout(int value);
    apb_write(REG_HOLD_TIMEOUT, value);
    model.hold_timeout = value & 16'hFFFF;
  endtask

  task automatic write_cal_groups(int value);
    apb_write(REG_CAL_GROUPS, value);
    model.set_cal_groups(value);
  endtask

  task automatic write_cal_entry(int channel, int entry, bit enable);
    logic [31:0] value;
    value = {23'h0, enable, 1'b0, 7'(entry)};
    fc_quiet_until = 32'h7FFF_FFFF;
    apb_write(REG_CAL_BASE + 12'(4 * channel), value);
    model.set_cal_entry(channel, value, cycle);
    fc_quiet_until = cycle + 2;
  endtask

  // ==========================================================================
  // Common steps
  // ==========================================================================

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_pclk(int count);
    repeat (count) @(posedge pclk);
  endtask

  // Keep a few beats of packet traffic queued ahead of the driver
  task automatic run_traffic(int beats, bit honour_xoff = 0, bit random_gaps = 0);
    int target;
    bit xoff_seen[$];
    target = src.beats_made + beats;
    src.stop_new = 0;
    while (src.beats_made < target) begin
      xoff_seen.push_back(fc_link_xoff);
      if (xoff_seen.size() > 6)
        src.hold_off = honour_xoff && xoff_seen.pop_front();
      if (random_gaps && src.fill == 0 && $urandom_range(99) < 2)
        src.gap($urandom_range(12, 1));
      src.traffic_until(4);
      @(posedge clk);
    end
    src.hold_off = 0;
  endtask

  task automatic finish_traffic();
    src.stop_new = 1;
    while (!src.traffic_done()) begin
      src.traffic_until(4);
      @(posedge clk);
    end
    src.pad();
    src.stop_new = 0;
  endtask

  // Wait until every queued beat has been sent and every expected word seen
  task automatic drain(string step, int limit = 4000);
    int waited;
    waited = 0;
    while ((src.beats.size() > 0 || model.expected.size() > 0 || actual.size() > 0 || src.fill != 0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    check(src.fill == 0, $sformatf("%s: a beat was left incomplete", step));
    check(model.expected.size() == 0, $sformatf("%s: %0d expected words never left the segment bus", step, model.expected.size()));
    check(actual.size() == 0, $sformatf("%s: %0d words left the segment bus that the model does not expect", step, actual.size()));
    wait_cycles(20);
    check(actual.size() == 0, $sformatf("%s: %0d words left the segment bus that the model does not expect", step, actual.size()));
  endtask

  task automatic send_and_drain(string step);
    src.pad();
    drain(step);
  endtask

  task automatic check_counters(string step);
    logic [31:0] data;
    string names[COUNTERS] = '{"COUNT_CRC", "COUNT_FRAMING", "COUNT_DROP", "COUNT_LENGTH", "COUNT_TIMEOUT",
                               "COUNT_CHANNEL", "COUNT_PACKETS"};
    wait_cycles(20);
    for (int i = 0; i < COUNTERS; i++) begin
      apb_read(REG_COUNT_BASE + 12'(4 * i), data);
      check(data == model.counters[i], $sformatf("%s: %s reads %0d, expected %0d", step, names[i], data, model.counters[i]));
    end
  endtask

  // Packets whose SOP segment carried seg_error
  task automatic check_suspects();
    foreach (suspects[i])
      check(!model.packet_clean(suspects[i]), $sformatf("packet %0d had seg_error at SOP but ended without error", suspects[i]));
    suspects.delete();
  endtask

  task automatic check_fc_registers(string step);
    logic [NUM_CHANNELS-1:0] value;
    logic [NUM_CHANNELS-1:0] known;
    logic [31:0]             data;
    model.fc_now(value, known);
    for (int i = 0; i < 3; i++) begin
      apb_read(REG_FC_XOFF0 + 12'(4 * i), data);
      for (int bit_index = 0; bit_index < 32; bit_index++) begin
        int c;
        c = 32 * i + bit_index;
        if (c >= NUM_CHANNELS)
          check(!data[bit_index], $sformatf("%s: FC_XOFF%0d bit %0d above NUM_CHANNELS reads 1", step, i, bit_index));
        else if (known[c])
          check(data[bit_index] == value[c], $sformatf("%s: FC_XOFF%0d bit %0d reads %0d, expected %0d", step, i, bit_index,
                                                       data[bit_index], value[c]));
      end
    end
  endtask

  task automatic check_status(string step, int entries, bit link_xoff);
    logic [31:0] data;
    apb_read(REG_STATUS, data);
    check(data[7:0] == 8'(entries), $sformatf("%s: STATUS entries %0d, expected %0d", step, data[7:0], entries));
    check(data[8] == link_xoff, $sformatf("%s: STATUS fc_link_xoff %0d, expected %0d", step, data[8], link_xoff));
    check(data[9] == model.in_step, $sformatf("%s: STATUS calendar in step %0d, expected %0d", step, data[9], model.in_step));
    check(data[31:10] == 0, $sformatf("%s: STATUS unused bits read 0x%0h", step, data[31:10]));
  endtask

  task automatic read_entries(output int entries);
    logic [31:0] data;
    apb_read(REG_STATUS, data);
    entries = data[7:0];
  endtask

  task automatic check_peak(string step, int entries);
    logic [31:0] data;
    apb_read(REG_BUFFER_PEAK, data);
    check(data == 32'(entries), $sformatf("%s: BUFFER_PEAK reads 0x%08h, expected %0d", step, data, entries));
  endtask

  // For a peak taken while the output pipeline was still reading ahead
  task automatic check_peak_within(string step, int low, int high);
    logic [31:0] data;
    apb_read(REG_BUFFER_PEAK, data);
    check(data[31:8] == 0 && int'(data[7:0]) >= low && int'(data[7:0]) <= high,
          $sformatf("%s: BUFFER_PEAK reads 0x%08h, expected %0d to %0d", step, data, low, high));
  endtask

  // End of every run: flow status, link XOFF and the counters agree
  task automatic final_checks(string step);
    drain(step);
    check(!fc_link_xoff, $sformatf("%s: fc_link_xoff high with an empty buffer", step));
    check_status(step, 0, 0);
    check_peak_within(step, 0, ENTRIES);
    check_fc_registers(step);
    check_counters(step);
    check_suspects();
  endtask

  // ==========================================================================
  // Directed packets
  // ==========================================================================

  // Packet of count words in one burst, closed by an ICW
  task automatic whole_packet(int channel, int count, int empty = 0);
    src.bcw(channel, 1, EOP_NONE);
    src.random_data(count);
    src.icw(eop_format(empty));
  endtask

  // One packet on every channel clears the abort-pending state of reset
  task automatic prime_channels();
    int aborts;
    aborts = aborts_seen;
    src.pad();
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      whole_packet(c, 4);
      src.pad();
    end
    src.idle_beats(1);
    drain("first packet of every channel");
    check(aborts_seen - aborts == NUM_CHANNELS, $sformatf("%0d of %0d first packets after reset carried an abort",
                                                          aborts_seen - aborts, NUM_CHANNELS));
  endtask

  // Start the next word at lane, with ICWs before it
  task automatic align_to(int lane);
    while (src.fill != lane)
      src.icw(EOP_NONE);
  endtask

  // ==========================================================================
  // Backlog behind a low seg_ready
  // ==========================================================================

  // One whole packet a beat, lane 7 an ICW, so that no word is held
  task automatic queue_packet_beats(int channel, int count);
    src.pad();
    repeat (count) begin
      whole_packet(channel, 5);
      src.pad();
    end
  endtask

  // Returns once STATUS has settled. The output pipeline is then full and
  // reads no entry, so every further beat adds exactly one entry.
  task automatic stall_backlog(int channel, int beats, output int entries);
    int settled;
    ready_script.delete();
    ready_percent = 0;
    queue_packet_beats(channel, beats);
    src.idle_beats(40);
    while (src.beats.size() > 0)
      @(posedge clk);
    read_entries(entries);
    wait_cycles(20);
    read_entries(settled);
    check(settled == entries && entries > 0, $sformatf("backlog of %0d beats: STATUS entries %0d, then %0d", beats, entries,
                                                      settled));
  endtask

  task automatic add_beats(int channel, int count);
    queue_packet_beats(channel, count);
    while (src.beats.size() > 0)
      @(posedge clk);
    wait_cycles(4);
  endtask

  // ==========================================================================
  // Run 1: sustained workload
  // ==========================================================================

  task automatic test_workload();
    int    window;
    real   out_rate;
    real   in_rate;
    real   word_rate;

    src.channel_list = '{3, 7, 12, 21, 33, 40, NUM_CHANNELS - 4, NUM_CHANNELS - 1};
    src.min_packet = 8;
    src.max_packet = 64;
    src.long_percent = 10;
    src.min_burst = 8;
    src.max_burst = 32;
    src.flip_percent = 3;
    ready_percent = 100;
    latency_check = 1;

    // Window starts once the first words are out and the pipeline is full
    window = 2000;
    window_start = cycle + 100;
    window_end = window_start + window;
    latency_beat = model.beat_count;
    run_traffic(2400);
    finish_traffic();
    drain("workload");
    latency_check = 0;

    check(window_in == window, $sformatf("workload: %0d input beats with data in a window of %0d cycles", window_in, window));
    in_rate = real'(window_in) / real'(window);
    out_rate = real'(window_out) / real'(window);
    word_rate = real'(window_words) / real'(window);
    $display("FIGURE latency_cycles %0d", latency_first);
    $display("FIGURE beats_per_cycle %0.4f", out_rate);
    $display("FIGURE payload_words_per_cycle %0.3f", word_rate);
    $display("workload: input %0.4f beats per cycle, worst latency %0d cycles", in_rate, latency_max);
    check(latency_first > 0, "workload: first-word latency not measured");
    check(latency_first <= LATENCY_LIMIT, $sformatf("workload: first-word latency %0d cycles over the limit of %0d", latency_first, LATENCY_LIMIT));
    if (latency_first != LATENCY_AIM)
      $display("NOTE first-word latency %0d cycles, the datasheet gives %0d", latency_first, LATENCY_AIM);
    check(out_rate >= in_rate, $sformatf("workload: %0.4f output beats per cycle against %0.4f input", out_rate, in_rate));
    final_checks("workload");
  endtask

  // ==========================================================================
  // Run 2: random legal traffic
  // ==========================================================================

  task automatic test_random();
    src.channel_list = '{1, 2, 5, 9, 17, 30, NUM_CHANNELS - 2, 5, 9};
    src.min_packet = 4;
    src.max_packet = 30;
    src.min_burst = 4;
    src.max_burst = 6;
    src.idle_percent = 4;
    src.flip_percent = 8;

    ready_percent = 90;
    run_traffic(700, 1, 1);
    ready_percent = 50;
    run_traffic(700, 1, 1);
    ready_percent = 20;
    run_traffic(500, 1, 1);
    ready_percent = 100;
    run_traffic(400, 1, 1);
    ready_percent = 70;
    run_traffic(400, 1, 1);
    finish_traffic();
    ready_percent = 100;
    final_checks("random");
  endtask

  // ==========================================================================
  // Run 2b: random traffic with errors
  // ==========================================================================

  task automatic test_random_errors();
    src.channel_list = '{0, 7, 8, 31, 32, 33, NUM_CHANNELS - 1, 7, 8};
    src.min_packet = 4;
    src.max_packet = 36;
    src.min_burst = 4;
    src.max_burst = 6;
    src.idle_percent = 3;
    src.flip_percent = 8;
    src.error_percent = 6;
    write_max_length(200);

    ready_percent = 85;
    run_traffic(900, 1, 1);
    ready_percent = 40;
    run_traffic(600, 1, 1);
    ready_percent = 100;
    run_traffic(600, 1, 1);
    finish_traffic();
    $display("random errors: %0d errors injected", src.errors_injected);
    for (int i = 0; i < COUNTERS; i++)
      if (i != COUNT_DROP && i != COUNT_TIMEOUT)
        check(model.counters[i] > 0, $sformatf("random errors: counter %0d never counted", i));
    final_checks("random errors");
  endtask

  // ==========================================================================
  // Run 3: every error of the datasheet
  // ==========================================================================

  task automatic test_errors();
    int          group;
    int unsigned hand[COUNTERS];
    int unsigned start[COUNTERS];
    logic [3:0]  reserved[3] = '{4'b0010, 4'b0101, 4'b0111};

    ready_percent = 100;
    src.channel_list = '{0};
    foreach (src.calendar[g])
      src.calendar[g] = 16'hFFFF;
    src.idle_beats(3);
    send_and_drain("errors: calendar");
    start = model.counters;

    // Bad CRC on a BCW that continues a packet
    src.bcw(1, 1, EOP_NONE);
    src.random_data(6);
    src.bcw(1, 0, EOP_NONE, 1);
    src.random_data(6);
    src.icw(eop_format(0));
    src.idle_beats(1);

    // Bad CRC on a BCW that closes one packet and opens another
    src.bcw(2, 1, EOP_NONE);
    src.random_data(5);
    src.bcw(3, 1, eop_format(3), 1);
    src.random_data(5);
    src.icw(eop_format(0));
    src.idle_beats(1);

    // Bad CRC on an ICW, whose XOFF bits must not act
    src.bcw(4, 1, EOP_NONE);
    src.random_data(6);
    group = src.cal_group;
    src.calendar[group] = 16'h0000;
    src.icw(eop_format(2), 1);
    src.calendar[group] = 16'hFFFF;
    src.idle_beats(1);

    // EOP with error, then each reserved format in a beat of its own
    whole_packet(5, 6);
    src.pad();
    src.bcw(5, 1, EOP_NONE);
    src.random_data(6);
    src.icw(EOP_ERROR);
    src.pad();
    for (int i = 0; i < 3; i++) begin
      src.bcw(6, 1, EOP_NONE);
      src.random_data(5);
      src.icw(reserved[i]);
      src.pad();
    end
    src.idle_beats(1);

    // Unknown control word closes with error
    src.bcw(8, 1, EOP_NONE);
    src.random_data(6);
    src.unknown_control({7'h15, 56'h0123_4567_89AB_CD});
    src.idle_beats(1);

    // SOP while the packet is open
    src.bcw(10, 1, EOP_NONE);
    src.random_data(5);
    src.bcw(10, 1, EOP_NONE);
    src.random_data(5);
    src.icw(eop_format(1));
    src.idle_beats(1);

    // Continuation without SOP
    src.bcw(13, 0, EOP_NONE);
    src.random_data(5);
    src.icw(eop_format(0));
    src.idle_beats(1);

    // Channel N or more, opening and closing
    src.bcw(70, 1, EOP_NONE);
    src.random_data(5);
    src.bcw(14, 1, eop_format(0));
    src.random_data(5);
    src.icw(eop_format(0));
    src.pad();
    src.bcw(15, 1, EOP_NONE);
    src.random_data(5);
    src.bcw(90, 1, eop_format(4));
    src.random_data(4);
    src.icw(EOP_NONE);
    src.idle_beats(1);

    // Third BCW in a beat: C1(SOP 1) D C2(EOP, SOP 2) D C3(SOP 3) D D D,
    // then five words and C4(EOP)
    src.bcw(16, 1, EOP_NONE);
    src.random_data(1);
    src.bcw(17, 1, eop_format(0));
    src.random_data(1);
    src.bcw(18, 1, EOP_NONE);
    src.random_data(3);
    src.random_data(5);
    src.icw(eop_format(0));
    src.idle_beats(1);
    src.bcw(17, 0, EOP_NONE);
    src.random_data(4);
    src.icw(eop_format(0));
    src.idle_beats(1);

    // Third BCW on a channel with an open packet
    whole_packet(19, 5);
    src.pad();
    src.bcw(19, 1, EOP_NONE);
    src.random_data(5);
    src.icw(EOP_NONE);
    src.pad();
    src.bcw(20, 1, EOP_NONE);
    src.random_data(1);
    src.bcw(21, 1, eop_format(0));
    src.random_data(1);
    src.bcw(19, 0, EOP_NONE);
    src.random_data(3);
    src.random_data(2);
    src.bcw(19, 0, EOP_NONE);
    src.random_data(4);
    src.bcw(21, 0, eop_format(0));
    src.random_data(4);
    src.icw(eop_format(0));
    src.idle_beats(1);

    // EOP closing a burst without data, then the abort at the next SOP
    src.bcw(22, 1, EOP_NONE);
    src.random_data(5);
    src.bcw(22, 0, EOP_NONE);
    src.icw(eop_format(0));
    src.idle_beats(1);
    whole_packet(22, 5);
    src.idle_beats(1);

    // Data with no open burst
    src.icw(EOP_NONE);
    src.random_data(4);
    src.idle_beats(1);
    send_and_drain("errors: framing");

    // Oversize packets against MAX_LENGTH 64
    write_max_length(64);
    align_to(0);
    whole_packet(23, 8);
    src.pad();
    whole_packet(23, 9, 7);
    src.pad();
    src.bcw(24, 1, EOP_NONE);
    src.random_data(7);
    src.random_data(2);
    src.icw(eop_format(0));
    src.pad();
    src.bcw(25, 1, EOP_NONE);
    src.random_data(7);
    src.random_data(8);
    src.icw(eop_format(0));
    src.pad();
    src.bcw(26, 1, EOP_NONE);
    src.random_data(7);
    src.random_data(3);
    src.icw(eop_format(3));
    src.pad();
    src.bcw(27, 1, EOP_NONE);
    src.random_data(7);
    src.random_data(6);
    src.icw(eop_format(0));
    src.pad();
    align_to(7);
    src.bcw(28, 1, EOP_NONE);
    src.random_data(8);
    src.icw(eop_format(0));
    src.pad();
    src.bcw(29, 1, EOP_NONE);
    src.random_data(7);
    src.icw(eop_format(0));
    src.idle_beats(1);
    send_and_drain("errors: length");
    write_max_length(RESET_MAX_LENGTH);

    // Beat pairs whose closing word sits in lane 3, back to back and after a gap
    src.bcw(30, 1, EOP_NONE);
    src.random_data(7);
    src.random_data(3);
    src.icw(eop_format(4));
    src.pad();
    src.bcw(31, 1, EOP_NONE);
    src.random_data(7);
    src.gap(3);
    src.random_data(3);
    src.icw(eop_format(4));
    src.idle_beats(1);
    send_and_drain("errors: lane 3");

    // Counts worked out by hand for the sequence above
    hand[COUNT_CRC] = 3;
    hand[COUNT_FRAMING] = 10;
    hand[COUNT_DROP] = 0;
    hand[COUNT_LENGTH] = 5;
    hand[COUNT_TIMEOUT] = 0;
    hand[COUNT_CHANNEL] = 2;
    hand[COUNT_PACKETS] = 30;
    for (int i = 0; i < COUNTERS; i++)
      check(model.counters[i] - start[i] == hand[i], $sformatf("reference model counts %0d for counter %0d, the sequence gives %0d",
                                                              model.counters[i] - start[i], i, hand[i]));

    length_after_gap();
    sop_error_cases();
    final_checks("errors");
  endtask

  // Channel 0 continues a short packet in the beat after a gap of one to
  // three cycles, so its length must come from its own words. The beat
  // before the gap opens channels 11 and 12 and carries no burst in. It
  // follows a beat that ends on an ICW, whose channel field reads 0, and
  // channel 5 has just sent a long burst across two beat boundaries.
  task automatic length_after_gap();
    int eops[256];
    int clean_eops[256];

    write_max_length(64);
    for (int gap = 1; gap <= 3; gap++) begin
      eops = eop_total;
      clean_eops = eop_clean;
      src.pad();
      src.bcw(0, 1, EOP_NONE);
      src.random_data(3);
      src.pad();
      src.bcw(5, 1, EOP_NONE);
      src.random_data(20);
      src.icw(eop_format(0));
      src.pad();
      src.bcw(11, 1, EOP_NONE);
      src.random_data(2);
      src.bcw(12, 1, eop_format(0));
      src.random_data(4);
      src.gap(gap);
      src.bcw(0, 0, eop_format(0));
      src.random_data(4);
      src.icw(eop_format(0));
      src.idle_beats(1);
      send_and_drain($sformatf("errors: length after a gap of %0d", gap));
      expect_endings($sformatf("errors: length after a gap of %0d", gap), '{5}, '{0, 11, 12}, eops, clean_eops);
    end
    write_max_length(RESET_MAX_LENGTH);
  endtask

  // ==========================================================================
  // Error flag on the SOP segment
  // ==========================================================================

  // Channel 7 has one clean packet, then recording starts for the next
  task automatic errored_start_begin(string step);
    segment_record_t seen[$];
    src.pad();
    recorded.delete();
    record_segments = 1;
    whole_packet(7, 4);
    send_and_drain(step);
    foreach (recorded[i])
      if (recorded[i].channel == 7)
        seen.push_back(recorded[i]);
    check(seen.size() == 1 && seen[0].sop && seen[0].eop && !seen[0].error,
          $sformatf("%s: clean packet of channel 7 not delivered as one segment without seg_error", step));
    recorded.delete();
  endtask

  // Five data words, an ICW with EOP format 1110 and two idle ICWs end the
  // packet, which must start with seg_error in seven words and end with it
  // in the next output beat
  task automatic errored_start_end(string step);
    segment_record_t seen[$];
    src.random_data(5);
    src.icw(eop_format(2));
    src.pad();
    send_and_drain(step);
    record_segments = 0;

    foreach (recorded[i])
      if (recorded[i].channel == 7)
        seen.push_back(recorded[i]);
    check(seen.size() == 2, $sformatf("%s: channel 7 has %0d output segments, expected 2", step, seen.size()));
    if (seen.size() != 2)
      return;
    check(seen[0].sop && !seen[0].eop && seen[0].error && seen[0].words == 7,
          $sformatf("%s: first segment has seg_sop %0d, seg_eop %0d, seg_error %0d in %0d words, expected 1, 0, 1 in 7",
                    step, seen[0].sop, seen[0].eop, seen[0].error, seen[0].words));
    check(seen[1].transfer == seen[0].transfer + 1,
          $sformatf("%s: packet ends %0d output beats after its first, expected 1", step, seen[1].transfer - seen[0].transfer));
    check(!seen[1].sop && seen[1].eop && seen[1].error && seen[1].words == 5 && seen[1].empty == 2,
          $sformatf("%s: last segment has seg_sop %0d, seg_eop %0d, seg_error %0d in %0d words, seg_empty %0d, %s", step,
                    seen[1].sop, seen[1].eop, seen[1].error, seen[1].words, seen[1].empty, "expected 0, 1, 1 in 5, 2"));
  endtask

  // Beats of each case follow one another in consecutive cycles
  task automatic sop_error_cases();
    string step;

    // Bad CRC on the SOP BCW, bit 10 of its CRC field inverted
    step = "errors: SOP BCW with a bad CRC";
    errored_start_begin(step);
    src.bcw(7, 1, EOP_NONE, 0, 64'h400);
    src.random_data(7);
    errored_start_end(step);

    // Empty SOP burst closed by a bad-CRC ICW, SOP moved to the next burst
    step = "errors: SOP moved past a bad-CRC ICW";
    errored_start_begin(step);
    src.bcw(7, 1, EOP_NONE);
    src.icw(EOP_NONE, 1);
    src.pad();
    src.bcw(7, 0, EOP_NONE);
    src.random_data(7);
    errored_start_end(step);

    // Empty SOP burst marked by the third BCW of the next beat
    step = "errors: SOP moved past a third-BCW mark";
    errored_start_begin(step);
    src.bcw(7, 1, EOP_NONE);
    src.pad();
    src.bcw(20, 1, EOP_NONE);
    src.random_data(1);
    src.bcw(21, 1, EOP_NONE);
    src.random_data(1);
    src.bcw(7, 0, EOP_NONE);
    src.pad();
    src.bcw(7, 0, EOP_NONE);
    src.random_data(7);
    errored_start_end(step);

    // Packets of 20 and 21 end clean
    src.bcw(20, 0, EOP_NONE);
    src.random_data(4);
    src.bcw(21, 0, eop_format(0));
    src.random_data(4);
    src.icw(eop_format(0));
    src.idle_beats(1);
    send_and_drain("errors: packets of channels 20 and 21");
  endtask

  // ==========================================================================
  // Run 4: overflow and drain
  // ==========================================================================

  task automatic test_overflow();
    logic [31:0] data;
    int          occupancy;
    int          read_ahead;
    int          stored;
    int          first;
    int          gaps;
    int          previous;
    int          fall_seen;
    int          stored_before;
    int          aborts_before;
    int          open[$];

    ready_percent = 0;
    src.channel_list = '{0};
    stored_before = model.beats_stored;
    apb_write(REG_COUNT_CLEAR, 32'h0000_0080);

    // Read-ahead of the output pipeline while stalled
    for (int i = 0; i < 20; i++) begin
      whole_packet(40, 5);
      src.pad();
    end
    src.idle_beats(40);
    while (src.beats.size() > 0)
      @(posedge clk);
    apb_read(REG_STATUS, data);
    occupancy = data[7:0];
    read_ahead = 20 - occupancy;
    $display("overflow: %0d entries in use, %0d read ahead while stalled", occupancy, read_ahead);
    check(read_ahead >= 0 && read_ahead <= 12, $sformatf("overflow: %0d of 20 beats read from the buffer while seg_ready is low", read_ahead));
    check_peak_within("overflow: stalled", occupancy, 20);
    model.free_entries = ENTRIES - occupancy;

    // Channel 42 opens a packet, then the buffer fills
    src.bcw(42, 1, EOP_NONE);
    src.random_data(6);
    src.icw(EOP_NONE);
    stored = model.free_entries - 1;
    for (int i = 0; i < stored; i++) begin
      whole_packet(43, 5);
      src.pad();
      if (src.beats.size() > 8)
        while (src.beats.size() > 4)
          @(posedge clk);

      // One entry short of full, every bit of the peak but bit 7 set
      if (i == stored - 2) begin
        while (src.beats.size() > 0)
          @(posedge clk);
        wait_cycles(4);
        apb_read(REG_STATUS, data);
        check(data[7:0] == ENTRIES - 1, $sformatf("overflow: STATUS shows %0d entries in use one beat before full", data[7:0]));
        check_peak("overflow: one entry short of full", ENTRIES - 1);
      end
    end

    // Dropped: the beat with the EOP of channel 42, and a whole packet of 44
    src.bcw(42, 0, EOP_NONE);
    src.random_data(4);
    src.icw(eop_format(0));
    src.pad();
    whole_packet(44, 4);
    src.pad();

    // Idle beats under XOFF take no entry
    for (int i = 0; i < 200; i++) begin
      src.idle_beats(1);
      @(posedge clk);
      if (i > 20)
        check(fc_link_xoff, "overflow: fc_link_xoff low with the buffer full");
    end
    check(model.beats_dropped == 2, $sformatf("overflow: the sequence dropped %0d beats, meant 2", model.beats_dropped));
    apb_read(REG_STATUS, data);
    check(data[7:0] == ENTRIES, $sformatf("overflow: STATUS shows %0d entries in use with the buffer full", data[7:0]));
    check(data[8], "overflow: STATUS fc_link_xoff low with the buffer full");
    check_peak("overflow: buffer full", ENTRIES);
    expect_register(REG_COUNT_BASE + 12'(4 * COUNT_DROP), 2, "COUNT_DROP");

    // Drain at one entry per cycle while idle beats keep arriving
    stored = model.beats_stored - stored_before;
    first = transfers;
    ready_percent = 100;
    fall_seen = -1;
    gaps = 0;
    previous = -1;
    while (transfers - first < stored) begin
      src.idle_beats(1);
      @(posedge clk);
      if (transfers > first) begin
        if (previous >= 0 && last_transfer != previous + 1 && last_transfer != previous)
          gaps++;
        previous = last_transfer;
      end
      if (fall_seen < 0 && !fc_link_xoff)
        fall_seen = stored - (transfers - first);
    end
    check(gaps == 0, $sformatf("overflow: the drain paused %0d times", gaps));
    $display("overflow: fc_link_xoff fell with %0d beats still to leave", fall_seen);
    check(fall_seen >= 0 && fall_seen <= 64 + 16 && fall_seen >= 64 - 16,
          $sformatf("overflow: fc_link_xoff fell with %0d beats still to leave, XOFF_LOW is 64", fall_seen));
    src.idle_beats(4);
    drain("overflow: drain");
    check_peak("overflow: drained", ENTRIES);
    model.free_entries = -1;

    // Next packets of 42 and 44 open with an abort
    aborts_before = aborts_seen;
    whole_packet(42, 5);
    src.pad();
    whole_packet(44, 6);
    src.pad();
    whole_packet(43, 7);
    src.idle_beats(2);
    drain("overflow: aborts");
    check(aborts_seen - aborts_before == 2, $sformatf("overflow: %0d packets aborted after the drop, expected 2",
                                                      aborts_seen - aborts_before));

    // Every channel but 41 loses words at a drop, then 41 in place of 46
    for (int c = 0; c < NUM_CHANNELS; c++)
      if (!(c inside {41, 45, 47}))
        open.push_back(c);
    drop_with_open_packets(open, 45, 47, 41);
    drop_with_open_packets('{41}, 45, 47, 46);
    check_peak("overflow", ENTRIES);
    final_checks("overflow");
  endtask

  // At the dropped beat every channel in open has a packet open and no word in
  // the beat, carried runs a burst from the last stored beat into it, pending
  // is abort-pending with no packet open and control is idle. The next packet
  // of each must open with an abort, except on control. The fill packets are
  // sent on control and take the same read-ahead measurement as above.
  task automatic drop_with_open_packets(int open[$], int carried, int pending, int control);
    int          marked[$];
    int          channels[$];
    int          eops[256];
    int          clean_eops[256];
    int          sops[256];
    int          clean_sops[256];
    int          occupancy;
    int          dropped;
    int          words;
    int          aborts;
    string       step;
    logic [31:0] data;
    logic [31:0] framing;

    step = $sformatf("overflow: drop with %0d packets open", open.size() + 1);
    dropped = model.beats_dropped;

    // Abort-pending from an EOP that closes a burst without data
    src.pad();
    src.bcw(pending, 1, EOP_NONE);
    src.random_data(3);
    src.bcw(pending, 0, EOP_NONE);
    src.icw(eop_format(0));
    src.pad();
    send_and_drain({step, ", abort-pending channel"});

    // Stalled, packets opened two to a beat and left open
    ready_percent = 0;
    foreach (open[i]) begin
      src.bcw(open[i], 1, EOP_NONE);
      src.random_data(3);
    end
    src.pad();
    for (int i = 0; i < 20; i++) begin
      whole_packet(control, 5);
      src.pad();
    end
    src.idle_beats(40);
    while (src.beats.size() > 0)
      @(posedge clk);
    apb_read(REG_STATUS, data);
    occupancy = data[7:0];
    model.free_entries = ENTRIES - occupancy;

    // Fill, the last entry taken by the start of the carried burst
    for (int i = 0; i < ENTRIES - occupancy - 1; i++) begin
      whole_packet(control, 5);
      src.pad();
      if (src.beats.size() > 8)
        while (src.beats.size() > 4)
          @(posedge clk);
    end
    src.bcw(carried, 1, EOP_NONE);
    src.random_data(7);
    src.random_data(4);
    src.icw(EOP_NONE);
    src.idle_beats(20);
    while (src.beats.size() > 0)
      @(posedge clk);
    check(model.beats_dropped - dropped == 1, $sformatf("%s: the fill dropped %0d beats, meant 1", step,
                                                        model.beats_dropped - dropped));
    apb_read(REG_STATUS, data);
    check(data[7:0] == ENTRIES, $sformatf("%s: STATUS shows %0d entries in use after the fill", step, data[7:0]));
    expect_register(REG_COUNT_BASE + 12'(4 * COUNT_DROP), dropped + 1, "COUNT_DROP");

    ready_percent = 100;
    src.idle_beats(4);
    drain({step, ", drain"});
    model.free_entries = -1;

    // Rest of the carried packet, discarded with one framing error
    words = words_total[carried];
    apb_read(REG_COUNT_BASE + 12'(4 * COUNT_FRAMING), framing);
    src.bcw(carried, 0, EOP_NONE);
    src.random_data(5);
    src.icw(eop_format(3));
    src.idle_beats(1);
    drain({step, ", rest of the carried packet"});
    check(words_total[carried] == words, $sformatf("%s: channel %0d delivered %0d words of the packet cut by the drop", step,
                                                   carried, words_total[carried] - words));
    apb_read(REG_COUNT_BASE + 12'(4 * COUNT_FRAMING), data);
    check(data - framing == 1, $sformatf("%s: COUNT_FRAMING rose by %0d for the rest of the carried packet, expected 1",
                                         step, data - framing));

    // Next packet of each channel, its SOP and EOP in separate beats. The
    // counts start here because the fill packets of control end before it.
    eops = eop_total;
    clean_eops = eop_clean;
    sops = sop_total;
    clean_sops = sop_clean;
    aborts = aborts_seen;
    marked = open;
    marked.push_back(carried);
    marked.push_back(pending);
    channels = marked;
    channels.push_back(control);
    foreach (channels[i]) begin
      src.bcw(channels[i], 1, EOP_NONE);
      src.random_data(7);
      src.random_data(3);
      src.icw(eop_format(0));
      src.pad();
    end
    src.idle_beats(1);
    drain({step, ", next packets"});
    expect_starts({step, ", next packets"}, marked, '{control}, sops, clean_sops);
    expect_endings({step, ", next packets"}, marked, '{control}, eops, clean_eops);
    check(aborts_seen - aborts == marked.size(), $sformatf("%s: %0d next packets aborted, expected %0d", step,
                                                          aborts_seen - aborts, marked.size()));
  endtask

  // ==========================================================================
  // Run 5: seg_ready toggling at every pipeline position
  // ==========================================================================

  task automatic test_stall();
    src.channel_list = '{4, 8, 15, 16, 23, 42};
    src.min_packet = 4;
    src.max_packet = 20;
    src.min_burst = 4;
    src.max_burst = 8;

    // One stall of one to three cycles at each offset after the first beat
    for (int length = 1; length <= 3; length++) begin
      for (int offset = 0; offset < 24; offset++) begin
        ready_script.delete();
        for (int i = 0; i < 60; i++)
          ready_script.push_back(!(i >= offset && i < offset + length));
        run_traffic(12);
        finish_traffic();
        drain($sformatf("stall %0d at %0d", length, offset));
      end
    end

    // Periodic patterns
    for (int period = 2; period <= 7; period++) begin
      for (int duty = 1; duty < period; duty++) begin
        ready_script.delete();
        for (int i = 0; i < 400; i++)
          ready_script.push_back((i % period) < duty);
        run_traffic(24, 0, 1);
        finish_traffic();
        drain($sformatf("pattern %0d of %0d", duty, period));
      end
    end

    // Held lane-7 words resolved while seg_ready toggles
    ready_percent = 50;
    for (int i = 0; i < 40; i++) begin
      src.bcw(4 + i % 3, 1, EOP_NONE);
      src.random_data(6 + i % 3);
      if (src.fill != 0)
        src.random_data(LANES - src.fill);
      src.gap(1 + i % 3);
      src.random_data(i % 2);
      src.icw(eop_format(i % 8));
      src.pad();
    end
    run_traffic(200, 0, 1);
    finish_traffic();
    ready_percent = 100;

    // Channel repeats from the context pipeline model's counterexamples: an
    // empty SOP burst at lane 6 continued at word 0 of the next beat, and one
    // channel's two bursts in one beat whose lane-7 word is closed by the next
    src.pad();
    src.bcw(23, 1, EOP_NONE);
    src.random_data(13);
    src.bcw(42, 1, EOP_NONE);
    src.bcw(23, 0, EOP_NONE);
    src.bcw(42, 0, EOP_NONE);
    src.random_data(6);
    src.bcw(23, 0, eop_format(3));
    src.random_data(2);
    src.bcw(23, 0, EOP_NONE);
    src.random_data(5);
    src.icw(eop_format(0));
    src.pad();
    send_and_drain("stall: model counterexamples");

    back_to_back_pulses();
    peak_after_backlog();
    final_checks("stall");
  endtask

  // Beat A leaves with seg_ready high and beat B, right behind it, meets
  // seg_ready low. Long bursts fill every beat, and the buffer keeps a
  // backlog, so beats stand back to back on the bus at every such edge.
  task automatic back_to_back_pulses();
    int highs[8] = '{1, 2, 3, 5, 8, 1, 1, 2};
    int lows[8]  = '{1, 1, 1, 1, 1, 2, 3, 2};
    int length;
    int edges;
    int drops;

    src.channel_list = '{4, 42};
    src.min_packet = 60;
    src.max_packet = 120;
    src.min_burst = 40;
    src.max_burst = 64;

    foreach (highs[p]) begin
      int period;
      period = highs[p] + lows[p];
      length = 70 * period / lows[p];
      if (length > 240)
        length = 240;

      // Warm-up with seg_ready high, then the pattern
      ready_script.delete();
      repeat (24)
        ready_script.push_back(1);
      for (int i = 0; i < length; i++)
        ready_script.push_back(i % period < highs[p]);
      edges = 0;
      for (int i = 24; i < ready_script.size() - 1; i++)
        if (ready_script[i] && !ready_script[i + 1])
          edges++;

      drops = ready_drops;
      run_traffic(24 + length + 8, 1);
      finish_traffic();
      drain($sformatf("ready %0d high %0d low", highs[p], lows[p]));
      drops = ready_drops - drops;
      $display("stall: ready %0d high %0d low, %0d falls of seg_ready right after a transfer, %0d in the script",
               highs[p], lows[p], drops, edges);
      check(drops == edges, $sformatf("stall: ready %0d high %0d low met seg_valid low at %0d of %0d falls of seg_ready",
                                      highs[p], lows[p], edges - drops, edges));
    end
  endtask

  // ==========================================================================
  // Buffer high-water mark over a backlog and its drain
  // ==========================================================================

  task automatic peak_after_backlog();
    int          entries;
    int          top;
    int          stored;
    int          left;
    logic [31:0] data;
    bit          slverr;

    // Clear on an empty buffer, counters untouched
    src.pad();
    drain("stall: before the backlog");
    apb_write(REG_COUNT_CLEAR, 32'h0000_0080);
    check_peak("stall: clear on an empty buffer", 0);
    check(model.counters[COUNT_PACKETS] > 0, "stall: no packet counted before the clear of BUFFER_PEAK");
    check_counters("stall: clear of BUFFER_PEAK alone");

    // Backlog, read ahead in part while it builds
    stall_backlog(15, 24, entries);
    check_peak_within("stall: backlog", entries, 24);

    // Clear with entries in use, then a new peak at every beat
    apb_write(REG_COUNT_CLEAR, 32'h0000_0080);
    check_peak("stall: clear on a backlog", entries);
    stored = model.beats_stored;
    add_beats(16, 12);
    top = entries + model.beats_stored - stored;
    read_entries(left);
    check(left == top, $sformatf("stall: %0d entries in use after %0d more beats, expected %0d", left,
                                 model.beats_stored - stored, top));
    check_peak("stall: backlog grown", top);

    // Ten transfers, then the whole drain
    repeat (10)
      ready_script.push_back(1);
    wait (ready_script.size() == 0);
    wait_cycles(40);
    read_entries(left);
    check(left < top, $sformatf("stall: %0d entries in use after ten transfers from %0d", left, top));
    check_peak("stall: part of the backlog drained", top);
    ready_percent = 100;
    drain("stall: backlog drain");
    check_status("stall: backlog drained", 0, 0);
    check_peak("stall: backlog drained", top);

    // COUNT_CLEAR read with bit 7 on apb_pwdata, then written without bit 7
    apb_access(0, REG_COUNT_CLEAR, 32'hFFFF_FFFF, data, slverr);
    check(!slverr, "stall: read of COUNT_CLEAR ended with apb_pslverr");
    check_peak("stall: read of COUNT_CLEAR", top);
    check_counters("stall: read of COUNT_CLEAR");
    apb_write(REG_COUNT_CLEAR, 32'hFFFF_FF7F);
    foreach (model.counters[i])
      model.counters[i] = 0;
    check_peak("stall: COUNT_CLEAR without bit 7", top);
    check_counters("stall: COUNT_CLEAR without bit 7");
  endtask

  // ==========================================================================
  // Run 6: PCS gaps and a stopped link
  // ==========================================================================

  task automatic test_hold();
    ready_percent = 100;
    latency_check = 1;

    // Two packets end and a third starts in lane 7, then a five-cycle gap
    align_to(3);
    src.bcw(NUM_CHANNELS - 14, 1, EOP_NONE);
    src.random_data(4);
    src.random_data(1);
    src.bcw(NUM_CHANNELS - 13, 1, eop_format(0));
    src.random_data(4);
    src.bcw(NUM_CHANNELS - 12, 1, eop_format(2));
    src.random_data(1);
    src.gap(5);
    src.random_data(3);
    src.icw(eop_format(0));
    src.idle_beats(1);
    send_and_drain("hold: gap of five");

    // Gaps of one to three resolved by each kind of word 0
    for (int gap = 1; gap <= 3; gap++) begin
      for (int kind = 0; kind < 4; kind++) begin
        src.bcw(NUM_CHANNELS - 11, 1, EOP_NONE);
        src.random_data(7);
        src.gap(gap);
        case (kind)
          0: src.icw(eop_format(gap));
          1: begin
            src.random_data(4);
            src.icw(eop_format(0));
          end
          2: begin
            src.bcw(NUM_CHANNELS - 10, 1, EOP_NONE);
            src.random_data(4);
            src.bcw(NUM_CHANNELS - 11, 0, eop_format(0));
            src.random_data(4);
            src.icw(eop_format(5));
          end
          default: begin
            src.icw(EOP_NONE);
            src.bcw(NUM_CHANNELS - 11, 0, EOP_NONE);
            src.random_data(4);
            src.icw(eop_format(0));
          end
        endcase
        src.pad();
      end
    end
    src.idle_beats(1);
    send_and_drain("hold: short gaps");

    // Stopped link: the held word closes with EOP and error
    src.bcw(NUM_CHANNELS - 9, 1, EOP_NONE);
    src.random_data(7);
    src.gap(200);
    src.random_data(3);
    src.icw(eop_format(0));
    src.pad();
    whole_packet(NUM_CHANNELS - 9, 5);
    src.idle_beats(1);
    send_and_drain("hold: stopped link");
    check(model.counters[COUNT_TIMEOUT] == 1, "hold: the stopped link did not time out in the model");

    // Shorter HOLD_TIMEOUT, a gap under it and one well over it
    write_hold_timeout(20);
    src.bcw(NUM_CHANNELS - 8, 1, EOP_NONE);
    src.random_data(7);
    src.gap(10);
    src.random_data(2);
    src.icw(eop_format(0));
    src.pad();
    src.bcw(NUM_CHANNELS - 7, 1, EOP_NONE);
    src.random_data(7);
    src.gap(60);
    src.icw(eop_format(0));
    src.pad();
    whole_packet(NUM_CHANNELS - 7, 4);
    src.idle_beats(1);
    send_and_drain("hold: HOLD_TIMEOUT 20");
    write_hold_timeout(RESET_HOLD_TIMEOUT);

    // Held word at the end of the last of one to three segments
    for (int segments = 1; segments <= 3; segments++)
      for (int words = 1; words <= 3; words++)
        for (int continued = 0; continued < 2; continued++)
          held_last_segment(segments, words, continued);
    src.idle_beats(1);
    send_and_drain("hold: held word after one to three segments");

    // Timeout while seg_ready is low
    ready_percent = 0;
    latency_check = 0;
    src.bcw(NUM_CHANNELS - 6, 1, EOP_NONE);
    src.random_data(15);
    src.gap(150);
    src.random_data(1);
    src.icw(eop_format(0));
    src.idle_beats(1);
    while (src.beats.size() > 0)
      @(posedge clk);
    ready_percent = 100;
    check(model.counters[COUNT_TIMEOUT] == 3, "hold: the model saw other than three timeouts");
    drain("hold: timeout under stall");

    backlog_drain();
    final_checks("hold");
  endtask

  // A beat of segments segments whose last one is words long and ends in a
  // lane-7 data word, then a gap. Word 0 after the gap closes the packet, or
  // the burst continues and closes two words later. The first segment is
  // carried in from the beat before, which follows at once.
  task automatic held_last_segment(int segments, int words, bit continued);
    src.pad();
    if (segments == 1) begin
      align_to(7 - words);
    end else begin
      align_to(6);
      src.bcw(30, 1, EOP_NONE);
      src.random_data(1);
      if (segments == 3) begin
        src.random_data(1);
        src.bcw(31, 1, eop_format(3));
        src.random_data(5 - words);
      end else begin
        src.random_data(7 - words);
      end
    end
    src.bcw(32, 1, segments == 1 ? EOP_NONE : eop_format(segments));
    src.random_data(words);
    src.gap(6);
    if (continued)
      src.random_data(2);
    src.icw(eop_format(words + 4 * continued));
    src.pad();
  endtask

  // ==========================================================================
  // Backlog drain with PCS gaps
  // ==========================================================================

  // The link brings 991 M beats/s into 1050 MHz, so a gap follows every
  // 16th beat, usually behind a data word in lane 7. A 60-cycle stall builds
  // a backlog whose held words were all resolved long before their entries
  // are read, so the drain must run at one entry per output beat and one
  // output beat per cycle.
  task automatic backlog_drain();
    localparam int PERIOD = 17;
    localparam int WARM   = 6;
    localparam int STALL  = 60;
    localparam int AFTER  = 20;
    int  channel;
    int  left;
    bit  opened;
    int  base;
    int  held_words;
    int  cycles;
    int  extra;
    real rate;

    // Tolerance: one output beat for a held word whose entry was read open
    // just before the stall. The read-ahead of R0 to R3 and the skid
    // register spans fewer beats than a gap period, so it holds at most one.
    localparam int EXTRA_LIMIT = 1;

    channel = 36;
    left = 0;
    opened = 0;
    held_words = 0;
    @(posedge clk);
    #(period_ns * 0.5);
    base = cycle + 1;

    // Packets of 960 words in one burst each
    for (int period = 0; period < WARM + (STALL + PERIOD - 1) / PERIOD + AFTER; period++) begin
      bit lane7_data;
      repeat ((PERIOD - 1) * LANES) begin
        if (left == 0) begin
          src.bcw(channel, 1, opened ? eop_format(0) : EOP_NONE);
          opened = 1;
          left = 960;
          lane7_data = 0;
        end else begin
          src.random_data(1);
          left--;
          lane7_data = 1;
        end
      end
      if (lane7_data)
        held_words++;
      src.gap(1);
    end
    src.icw(eop_format(0));
    src.idle_beats(2);

    repeat (WARM * PERIOD)
      ready_script.push_back(1);
    repeat (STALL)
      ready_script.push_back(0);
    window_start = base + WARM * PERIOD + STALL;
    window_end = 32'h7FFF_FFFF;
    window_out = 0;
    window_words = 0;
    window_entries = 0;
    drain("hold: backlog drain", 2000);
    window_end = last_transfer + 1;

    cycles = window_end - window_start;
    extra = window_out - window_entries;
    rate = real'(window_words) / real'(cycles);
    $display("FIGURE drain_words_per_cycle %0.3f", rate);
    $display("hold: %0d entries left in %0d output beats over %0d cycles after seg_ready rose, %0d gaps behind a lane-7 data word",
             window_entries, window_out, cycles, held_words);
    check(held_words >= 20, $sformatf("hold: only %0d gaps behind a lane-7 data word", held_words));
    check(window_entries > STALL, $sformatf("hold: only %0d entries drained after a %0d-cycle stall", window_entries, STALL));
    check(window_out == cycles, $sformatf("hold: %0d cycles without an output beat while the backlog drained", cycles - window_out));
    check(extra <= EXTRA_LIMIT, $sformatf("hold: %0d output beats for %0d entries, at most %0d extra for held words",
                                          window_out, window_entries, EXTRA_LIMIT));
  endtask

  // ==========================================================================
  // Run 7: core reset alone
  // ==========================================================================

  // rst_n low for a number of clk cycles, with edges away from clk edges
  task automatic pulse_core_reset(int cycles, bit junk = 0);
    @(posedge clk);
    #(period_ns * 0.37);
    rst_n = 1'b0;
    wait_cycles(4);
    junk_allowed = junk;
    if (cycles > 6)
      wait_cycles(cycles - 6);
    junk_allowed = 0;
    wait_cycles(cycles > 6 ? 2 : cycles > 4 ? cycles - 4 : 0);
    #(period_ns * 0.21);
    rst_n = 1'b1;
    fc_quiet_until = cycle + 12;
  endtask

  task automatic test_core_reset();
    logic [31:0] data;
    logic [31:0] value;
    bit          slverr;
    bit          done;
    int          rise_cycle;

    src.channel_list = '{2, 6, 11, 19, 27, 38};
    src.min_packet = 4;
    src.max_packet = 40;
    src.flip_percent = 10;
    foreach (src.calendar[g])
      src.calendar[g] = 16'hA5C3 ^ 16'(g * 16'h1111);
    ready_percent = 80;
    run_traffic(300);

    // Mid-traffic reset, with ignored beats while it is low
    fork
      run_traffic(200);
      begin
        wait_cycles(90);
        pulse_core_reset(20, 1);
      end
    join
    check(!fc_link_xoff, "core reset: fc_link_xoff high after the reset with an empty buffer");

    // Access right after the edge and again after re-arming
    write_max_length(5000);
    fork
      run_traffic(200);
      begin
        wait_cycles(50);
        pulse_core_reset(8);
        apb_access(1, REG_MAX_LENGTH, 5000, data, slverr);
        wait_cycles(4);
        wait_pclk(3);
        apb_read(REG_MAX_LENGTH, data);
        check(data == (slverr ? RESET_MAX_LENGTH : 5000),
              $sformatf("core reset: MAX_LENGTH %0d after a write that ended with apb_pslverr %0d", data, slverr));
        model.max_length = data;
        expect_register(REG_ID, ID_VALUE, "ID after core reset");
      end
    join
    finish_traffic();
    drain("core reset: traffic");

    // Calendar out of step until a reset-calendar bit
    src.reset_link();
    src.send_reset_cal = 0;
    pulse_core_reset(6);
    ready_percent = 100;
    fork
      run_traffic(120);
      begin
        wait_cycles(30);
        apb_read(REG_STATUS, data);
        check(!data[9], "core reset: calendar in step before any reset-calendar bit");
        apb_read(REG_FC_XOFF0, data);
        check(data == 32'hFFFF_FFFF, $sformatf("core reset: FC_XOFF0 0x%08h before any reset-calendar bit", data));
      end
    join
    src.send_reset_cal = 1;
    run_traffic(100);
    finish_traffic();
    drain("core reset: calendar");
    expect_register(REG_STATUS, 32'h200, "STATUS in step");

    // APB during a long core reset
    fork
      begin
        @(posedge clk);
        rst_n = 1'b0;
        wait_cycles(80);
        rst_n = 1'b1;
      end
      begin
        wait_cycles(10);
        apb_access(1, REG_HOLD_TIMEOUT, 33, data, slverr);
        check(slverr, "core reset: write during rst_n ended without apb_pslverr");
      end
    join
    wait_cycles(10);
    wait_pclk(4);
    expect_register(REG_HOLD_TIMEOUT, RESET_HOLD_TIMEOUT, "HOLD_TIMEOUT after a write during rst_n");

    // Short pulses at each phase of an access
    for (int step = 0; step < 20; step++) begin
      bit write;
      realtime offset;
      write = step % 2 == 0;
      offset = 3.0 * step;
      value = 100 + step;
      done = 0;
      fork
        begin
          apb_access(write, write ? REG_HOLD_TIMEOUT : REG_ID, value, data, slverr);
          done = 1;
        end
        begin
          @(posedge pclk);
          #(offset);
          @(posedge clk);
          #(period_ns * 0.37);
          rst_n = 1'b0;
          wait_cycles(2 + step % 3);
          #(period_ns * 0.21);
          rst_n = 1'b1;
        end
      join
      check(done, "core reset: APB access hung across a short rst_n pulse");
      $display("core reset: pulse %4.1f ns into a %s, apb_pslverr %0d, data 0x%08h", offset, write ? "write" : "read ",
               slverr, data);
      if (!write && !slverr)
        check(data == ID_VALUE, $sformatf("core reset: read across a pulse returned 0x%08h", data));
      wait_cycles(4);
      wait_pclk(4);
      if (write) begin
        apb_read(REG_HOLD_TIMEOUT, data);
        if (slverr || offset >= 16.0)
          check(data == RESET_HOLD_TIMEOUT, $sformatf("core reset: write passed before a pulse at %0.1f ns left %0d", offset, data));
        else
          check(data == RESET_HOLD_TIMEOUT || data == value, $sformatf("core reset: HOLD_TIMEOUT %0d after a pulse", data));
        model.hold_timeout = data;
      end
    end

    pulse_sweep_write();
    reset_mid_packet();
    peak_across_core_reset();

    // Every channel aborts its first packet after the reset
    fc_quiet_until = cycle + 10;
    ready_percent = 100;
    run_traffic(300);
    finish_traffic();
    final_checks("core reset");
  endtask

  // A write started around a short rst_n pulse. The pulse starts from 30 ns
  // before the setup phase to 7 ns after it, in steps under a clk period.
  // Up to 7 ns the reset reaches the core before the request can, so a write
  // that ends without apb_pslverr must hold afterwards, and one refused with
  // it must leave the reset value.
  task automatic pulse_sweep_write();
    logic [31:0] data;
    logic [31:0] value;
    bit          slverr;
    bit          done;
    int          trials;
    int          refused;
    int          performed;

    trials = 0;
    refused = 0;
    performed = 0;
    for (int width = 1; width <= 3; width++) begin
      for (realtime offset = -30.0; offset <= 7.0; offset += 0.25) begin
        value = 1000 + trials;
        done = 0;
        fork
          begin
            wait_pclk(4);
            apb_access(1, REG_MAX_LENGTH, value, data, slverr);
            done = 1;
          end
          begin
            @(posedge pclk);
            #(40.0 + offset);
            rst_n = 1'b0;
            #(width * period_ns);
            rst_n = 1'b1;
          end
        join
        check(done, "core reset: APB write hung across a short rst_n pulse");

        wait_cycles(4);
        wait_pclk(4);
        apb_read(REG_MAX_LENGTH, data);
        if (slverr) begin
          refused++;
          check(data == RESET_MAX_LENGTH, $sformatf("core reset: write refused with apb_pslverr, pulse of %0d cycles at %0.2f ns, left MAX_LENGTH %0d",
                                                    width, offset, data));
        end else begin
          performed++;
          check(data == value, $sformatf("core reset: write ended without apb_pslverr, pulse of %0d cycles at %0.2f ns, left MAX_LENGTH %0d, not %0d",
                                         width, offset, data, value));
        end
        model.max_length = data;
        trials++;
      end
    end
    fc_quiet_until = cycle + 12;
    $display("core reset: %0d writes across a short rst_n pulse, %0d refused with apb_pslverr, %0d performed",
             trials, refused, performed);
    check(refused > 0 && performed > 0, "core reset: the pulse sweep did not reach both outcomes");
    write_max_length(RESET_MAX_LENGTH);
  endtask

  // Packets open on several channels when rst_n falls, the last one
  // mid-burst, and beats on the link during the reset. Afterwards every
  // channel is abort-pending, so continuations are discarded and each next
  // packet opens with an abort.
  task automatic reset_mid_packet();
    int          channels[4] = '{5, 14, 29, NUM_CHANNELS - 1};
    int          eops[4];
    int          clean[4];
    int          aborts;
    link_source  during;

    ready_percent = 100;
    src.pad();
    drain("core reset: before mid-packet reset");
    foreach (channels[i]) begin
      eops[i] = eop_total[channels[i]];
      clean[i] = eop_clean[channels[i]];
    end

    // Open packets, the last beat ending in data
    foreach (channels[i]) begin
      src.bcw(channels[i], 1, EOP_NONE);
      src.random_data(11);
    end
    while (src.beats.size() > 0)
      @(posedge clk);
    wait_cycles(2);

    // Beats while rst_n is low: new packets and their continuations
    during = new();
    foreach (channels[i]) begin
      during.bcw(channels[i], 1, EOP_NONE);
      during.random_data(7);
    end
    foreach (channels[i]) begin
      during.bcw(channels[i], 0, EOP_NONE);
      during.random_data(6);
      during.icw(eop_format(0));
    end
    during.pad();

    @(posedge clk);
    #(period_ns * 0.37);
    rst_n = 1'b0;
    wait_cycles(5);
    reset_beats = during.beats;
    wait_cycles(reset_beats.size() + 4);
    #(period_ns * 0.21);
    rst_n = 1'b1;
    fc_quiet_until = cycle + 12;

    // Data with no burst, then a continuation of every channel, then new packets
    aborts = aborts_seen;
    src.random_data(8);
    foreach (channels[i]) begin
      src.bcw(channels[i], 0, EOP_NONE);
      src.random_data(6);
      src.icw(eop_format(0));
    end
    src.idle_beats(1);
    foreach (channels[i])
      whole_packet(channels[i], 6);
    src.idle_beats(1);
    send_and_drain("core reset: mid-packet");

    // Counts by hand: five beats with framing errors, four packets
    check(model.counters[COUNT_FRAMING] == 5 && model.counters[COUNT_PACKETS] == 4,
          $sformatf("core reset: reference model counts %0d framing errors and %0d packets, the sequence gives 5 and 4",
                    model.counters[COUNT_FRAMING], model.counters[COUNT_PACKETS]));
    wait_cycles(10);
    expect_register(REG_COUNT_BASE + 12'(4 * COUNT_FRAMING), 5, "COUNT_FRAMING after continuations across rst_n");
    expect_register(REG_COUNT_BASE + 12'(4 * COUNT_PACKETS), 4, "COUNT_PACKETS after continuations across rst_n");
    check(aborts_seen - aborts == 4, $sformatf("core reset: %0d of 4 packets after rst_n opened with an abort", aborts_seen - aborts));
    foreach (channels[i]) begin
      check(eop_total[channels[i]] - eops[i] == 1, $sformatf("core reset: channel %0d ended %0d packets across rst_n, expected 1",
                                                             channels[i], eop_total[channels[i]] - eops[i]));
      check(eop_clean[channels[i]] == clean[i], $sformatf("core reset: channel %0d ended a packet without error across rst_n",
                                                          channels[i]));
    end
  endtask

  // rst_n falls while beats pile up behind a low seg_ready. BUFFER_PEAK reads
  // 0 at the first access that the datasheet allows after the reset, and
  // then follows the new backlog alone.
  task automatic peak_across_core_reset();
    int      entries;
    int      first;
    realtime fall_time;
    realtime rise_time;
    realtime allowed;

    ready_percent = 100;
    src.pad();
    drain("core reset: before the backlog");
    apb_write(REG_COUNT_CLEAR, 32'h0000_0080);
    stall_backlog(19, 40, entries);
    check_peak_within("core reset: backlog before rst_n", entries, 40);

    // Reset in the middle of 40 more beats
    first = model.beat_count;
    queue_packet_beats(19, 40);
    while (model.beat_count < first + 20)
      @(posedge clk);
    fork
      pulse_core_reset(12, 1);
      begin
        @(negedge rst_n);
        fall_time = $realtime;
        @(posedge rst_n);
        rise_time = $realtime;
      end
    join

    // Re-armed at most 4 clk plus 3 pclk cycles after the rise, or 7 clk
    // plus 6 pclk cycles after the fall
    allowed = rise_time + 4.0 * period_ns + 30.0;
    if (fall_time + 7.0 * period_ns + 60.0 > allowed)
      allowed = fall_time + 7.0 * period_ns + 60.0;
    if (allowed > $realtime)
      #(allowed - $realtime);
    check_peak("core reset: first access after rst_n", 0);
    check_status("core reset: first access after rst_n", 0, 0);

    // New backlog, well below the one before the reset
    stall_backlog(19, 16, entries);
    check_peak_within("core reset: backlog after rst_n", entries, 16);
    ready_percent = 100;
    drain("core reset: backlog after rst_n");
  endtask

  // ==========================================================================
  // Run 8: APB reset alone
  // ==========================================================================

  task automatic test_apb_reset();
    logic [31:0] data;
    int          transfers_before;
    int          entries;
    bit          slverr;

    src.channel_list = '{1, 3, 10, 45, NUM_CHANNELS - 4};

    // A full buffer, so that the traffic below cannot raise BUFFER_PEAK
    stall_backlog(10, 24, entries);
    add_beats(10, ENTRIES - entries);
    check_peak("APB reset: buffer full", ENTRIES);
    ready_percent = 100;
    drain("APB reset: full buffer");

    ready_percent = 70;
    write_max_length(4000);
    fork
      run_traffic(1600, 1);
      begin
        // presetn alone, the core keeps delivering
        wait_cycles(100);
        transfers_before = transfers;
        @(posedge pclk);
        #2.3;
        presetn = 1'b0;
        wait_pclk(8);
        #2.3;
        presetn = 1'b1;
        check(transfers > transfers_before + 20, $sformatf("APB reset: only %0d transfers while presetn was low", transfers - transfers_before));
        expect_register(REG_MAX_LENGTH, 4000, "MAX_LENGTH after presetn");
        check_peak("APB reset: after presetn", ENTRIES);

        // Access cut by presetn
        fork
          begin
            apb_access(1, REG_HOLD_TIMEOUT, 100, data, slverr);
          end
          begin
            wait_pclk(3);
            #1.1;
            presetn = 1'b0;
          end
        join_any
        disable fork;
        apb_drive(0, 0);
        wait_pclk(5);
        #2.3;
        presetn = 1'b1;
        apb_read(REG_HOLD_TIMEOUT, data);
        check(data == RESET_HOLD_TIMEOUT || data == 100, $sformatf("APB reset: HOLD_TIMEOUT %0d after a cut access", data));
        model.hold_timeout = data;

        // Setup phase while presetn is low
        @(posedge pclk);
        #2.3;
        presetn = 1'b0;
        wait_pclk(5);
        apb_pwrite = 1'b1;
        apb_paddr = REG_MAX_LENGTH;
        apb_pwdata = 3000;
        apb_drive(1, 0);
        #1.3;
        presetn = 1'b1;
        @(posedge pclk);
        apb_drive(1, 1);
        do
          @(posedge pclk);
        while (!apb_pready);
        check(!apb_pslverr, "APB reset: access with its setup phase in reset ended with apb_pslverr");
        apb_drive(0, 0);
        model.max_length = 3000;
        expect_register(REG_MAX_LENGTH, 3000, "MAX_LENGTH written from the setup phase in reset");

        // Access in the first pclk cycle after presetn
        @(posedge pclk);
        #2.3;
        presetn = 1'b0;
        wait_pclk(4);
        #2.3;
        presetn = 1'b1;
        apb_access(0, REG_ID, 0, data, slverr);
        check(!slverr && data == ID_VALUE, $sformatf("APB reset: first read after presetn gave 0x%08h", data));
        @(posedge pclk);
        #2.3;
        presetn = 1'b0;
        wait_pclk(4);
        #2.3;
        presetn = 1'b1;
        write_max_length(2500);
        expect_register(REG_MAX_LENGTH, 2500, "MAX_LENGTH written in the first cycle after presetn");

        // BUFFER_PEAK read in the first pclk cycle after presetn
        transfers_before = transfers;
        @(posedge pclk);
        #2.3;
        presetn = 1'b0;
        wait_pclk(4);
        #2.3;
        presetn = 1'b1;
        check_peak("APB reset: first read after presetn", ENTRIES);
        check(transfers > transfers_before, "APB reset: no transfer around the last presetn pulse");
      end
    join
    finish_traffic();
    ready_percent = 100;
    final_checks("APB reset");
  endtask

  // ==========================================================================
  // Run 9: registers and flow control
  // ==========================================================================

  task automatic calendar_round(int rounds = 1);
    src.idle_beats(rounds * 2);
    send_and_drain("calendar round");
  endtask

  // FC_XOFF word at reset: every implemented channel reads XOFF
  function automatic logic [31:0] fc_reset_word(int index);
    logic [31:0] word;
    for (int bit_index = 0; bit_index < 32; bit_index++)
      word[bit_index] = (32 * index + bit_index) < NUM_CHANNELS;
    return word;
  endfunction

  // Every CAL_ENTRY takes a value of its own, then each is read with the
  // inverse of that value on apb_pwdata, which must leave it unchanged. The
  // entries are then restored.
  task automatic calendar_entries();
    logic [6:0]  saved_entry[NUM_CHANNELS];
    bit          saved_enable[NUM_CHANNELS];
    logic [31:0] value[NUM_CHANNELS];
    logic [31:0] data;
    bit          slverr;

    saved_entry = model.cal_entry;
    saved_enable = model.cal_enable;
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      value[c] = {23'h0, c % 3 != 0, 1'b0, 7'((5 * c + 3) % CAL_ENTRIES)};
      write_cal_entry(c, value[c][6:0], value[c][8]);
    end
    for (int c = 0; c < NUM_CHANNELS; c++)
      expect_register(REG_CAL_BASE + 12'(4 * c), value[c], $sformatf("CAL_ENTRY[%0d] written", c));

    // Reads with garbage write data
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      apb_access(0, REG_CAL_BASE + 12'(4 * c), ~value[c], data, slverr);
      check(!slverr && data == value[c], $sformatf("CAL_ENTRY[%0d] read with apb_pwdata 0x%08h gave 0x%08h, apb_pslverr %0d, expected 0x%08h",
                                                   c, ~value[c], data, slverr, value[c]));
    end
    for (int c = 0; c < NUM_CHANNELS; c++)
      expect_register(REG_CAL_BASE + 12'(4 * c), value[c], $sformatf("CAL_ENTRY[%0d] after reads with garbage write data", c));

    // The new map drives the flow status
    foreach (src.calendar[g])
      src.calendar[g] = 16'h6A5C ^ 16'(g * 16'h2D1B);
    calendar_round(2);
    check_fc_registers("every entry remapped");

    for (int c = 0; c < NUM_CHANNELS; c++)
      write_cal_entry(c, saved_entry[c], saved_enable[c]);
    calendar_round(2);
    check_fc_registers("entries restored");
  endtask

  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] value;
    bit          expected_xoff;
    int          occupancy;
    int          previous;
    int          high;
    int          low;
    int          events;
    int          start_cycle;
    int          end_cycle;
    int          first_event;
    bit          slverr;
    int          channels[5]  = '{0, 1, 17, 42, NUM_CHANNELS - 1};
    int          entries;
    int          stream;
    logic [11:0] read_only[8] = '{REG_ID, REG_PARAMS, REG_STATUS, REG_FC_XOFF0, REG_FC_XOFF2, REG_BUFFER_PEAK, REG_COUNT_BASE,
                                  REG_COUNT_BASE + 12'h18};
    logic [11:0] unmapped[9]  = '{12'h034, 12'h030, 12'h03C, 12'h05C, 12'h100, 12'h1FC, 12'h300, 12'h400, 12'hFFC};

    ready_percent = 100;

    // Reset values
    expect_register(REG_ID, ID_VALUE, "ID");
    expect_register(REG_PARAMS, NUM_CHANNELS, "PARAMS");
    expect_register(REG_MAX_LENGTH, RESET_MAX_LENGTH, "MAX_LENGTH");
    expect_register(REG_CAL_GROUPS, RESET_CAL_GROUPS, "CAL_GROUPS");
    expect_register(REG_WATERMARK, RESET_WATERMARK, "WATERMARK");
    expect_register(REG_HOLD_TIMEOUT, RESET_HOLD_TIMEOUT, "HOLD_TIMEOUT");
    expect_register(REG_STATUS, 0, "STATUS");
    expect_register(REG_BUFFER_PEAK, 0, "BUFFER_PEAK");
    expect_register(REG_FC_XOFF0, fc_reset_word(0), "FC_XOFF0");
    expect_register(REG_FC_XOFF1, fc_reset_word(1), "FC_XOFF1");
    expect_register(REG_FC_XOFF2, fc_reset_word(2), "FC_XOFF2");
    for (int i = 0; i < COUNTERS; i++)
      expect_register(REG_COUNT_BASE + 12'(4 * i), 0, $sformatf("counter %0d", i));
    foreach (channels[i]) begin
      expect_register(REG_CAL_BASE + 12'(4 * channels[i]), 32'h100 | channels[i], $sformatf("CAL_ENTRY[%0d]", channels[i]));
    end
    expect_register(REG_CAL_BASE + 12'(4 * NUM_CHANNELS), 0, "CAL_ENTRY above NUM_CHANNELS");
    expect_register(REG_CAL_BASE + 12'h1FC, 0, "CAL_ENTRY[127]");
    prime_channels();

    // Field widths
    apb_write(REG_MAX_LENGTH, 32'hFFFF_FFFF);
    expect_register(REG_MAX_LENGTH, 32'h3FFF, "MAX_LENGTH all ones");
    apb_write(REG_WATERMARK, 32'hFFFF_FFFF);
    expect_register(REG_WATERMARK, 32'h00FF_00FF, "WATERMARK all ones");
    apb_write(REG_HOLD_TIMEOUT, 32'hFFFF_FFFF);
    expect_register(REG_HOLD_TIMEOUT, 32'hFFFF, "HOLD_TIMEOUT all ones");
    apb_write(REG_CAL_GROUPS, 32'hFFFF_FFFF);
    expect_register(REG_CAL_GROUPS, 7, "CAL_GROUPS all ones");
    fc_quiet_until = 32'h7FFF_FFFF;
    apb_write(REG_CAL_BASE + 12'(4 * 3), 32'hFFFF_FFFF);
    expect_register(REG_CAL_BASE + 12'(4 * 3), 32'h17F, "CAL_ENTRY[3] all ones");
    apb_write(REG_CAL_BASE + 12'(4 * 3), 32'h103);
    fc_quiet_until = cycle + 2;
    apb_write(REG_MAX_LENGTH, 32'h1234);
    expect_register(REG_MAX_LENGTH, 32'h1234, "MAX_LENGTH");
    write_max_length(RESET_MAX_LENGTH);
    apb_write(REG_WATERMARK, 32'h0012_0034);
    expect_register(REG_WATERMARK, 32'h0012_0034, "WATERMARK");
    apb_write(REG_WATERMARK, RESET_WATERMARK);
    write_hold_timeout(RESET_HOLD_TIMEOUT);
    write_cal_groups(RESET_CAL_GROUPS);

    // Read-only and unmapped addresses
    apb_write(REG_COUNT_CLEAR, 32'h0000_0080);
    foreach (read_only[i])
      apb_write(read_only[i], 32'h5A5A_A5A5);
    expect_register(REG_ID, ID_VALUE, "ID after a write");
    expect_register(REG_PARAMS, NUM_CHANNELS, "PARAMS after a write");
    expect_register(REG_STATUS, 0, "STATUS after a write");
    expect_register(REG_BUFFER_PEAK, 0, "BUFFER_PEAK after a write");
    check_fc_registers("FC_XOFF after a write");
    expect_register(REG_COUNT_BASE, 0, "COUNT_CRC after a write");
    expect_register(REG_COUNT_BASE + 12'h18, model.counters[COUNT_PACKETS], "COUNT_PACKETS after a write");
    foreach (unmapped[i]) begin
      apb_access(1, unmapped[i], 32'hFFFF_FFFF, data, slverr);
      check(!slverr, $sformatf("write to unmapped 0x%03h ended with apb_pslverr", unmapped[i]));
      expect_register(unmapped[i], 0, "unmapped address");
    end
    expect_register(REG_MAX_LENGTH, RESET_MAX_LENGTH, "MAX_LENGTH after unmapped writes");
    expect_register(REG_CAL_BASE, 32'h100, "CAL_ENTRY[0] after unmapped writes");

    // Calendar bits are ignored until a reset-calendar bit
    foreach (src.calendar[g])
      src.calendar[g] = 16'hFFFF;
    src.cal_group = 3;
    src.send_reset_cal = 0;
    foreach (src.calendar[g])
      src.calendar[g] = 16'h0000;
    value = fc_chan_xoff;
    calendar_round(2);
    check_fc_registers("calendar out of step");
    check(fc_chan_xoff == value, "fc_chan_xoff changed while the calendar was out of step");
    src.send_reset_cal = 1;
    foreach (src.calendar[g])
      src.calendar[g] = 16'h8001 ^ 16'(g * 16'h0F0F);
    calendar_round(2);
    check_fc_registers("calendar in step");
    check_status("calendar in step", 0, 0);

    // Remapped, disabled and re-enabled channels
    write_cal_entry(5, 100, 1);
    write_cal_entry(9, 9, 0);
    write_cal_entry(40, 3, 1);
    write_cal_entry(NUM_CHANNELS - 1, 127, 1);
    foreach (src.calendar[g])
      src.calendar[g] = 16'h1234 + 16'(g * 16'h1357);
    calendar_round(2);
    check_fc_registers("remapped");
    expect_register(REG_CAL_BASE + 12'(4 * 9), 32'h009, "CAL_ENTRY[9] disabled");
    write_cal_entry(9, 9, 1);
    foreach (src.calendar[g])
      src.calendar[g] = ~src.calendar[g];
    calendar_round(2);
    check_fc_registers("re-enabled");
    calendar_entries();

    // Shorter calendar of four groups
    write_cal_groups(3);
    expect_register(REG_CAL_GROUPS, 3, "CAL_GROUPS");
    check_status("calendar length written", 0, 0);
    src.cal_groups = 4;
    src.cal_group = 1;
    foreach (src.calendar[g])
      src.calendar[g] = 16'hF0F0 ^ 16'(g);
    calendar_round(3);
    check_fc_registers("four groups");
    write_cal_groups(7);
    src.cal_groups = 8;
    src.cal_group = 0;
    calendar_round(2);
    check_fc_registers("eight groups");

    // Bad-CRC words advance the calendar without applying it
    foreach (src.calendar[g])
      src.calendar[g] = 16'hFFFF;
    calendar_round(2);
    for (int i = 0; i < 8; i++) begin
      int group;
      group = src.cal_group;
      src.calendar[group] = 16'h0000;
      src.icw(EOP_NONE, 1);
      src.calendar[group] = 16'hFFFF;
    end
    calendar_round(2);
    check_fc_registers("bad CRC");

    // Counters follow injected errors and clear one by one
    for (int i = 0; i < 3; i++)
      src.icw(EOP_NONE, 1);
    src.pad();
    src.bcw(77, 1, EOP_NONE);
    src.random_data(4);
    src.icw(EOP_NONE);
    src.icw(EOP_NONE);
    src.random_data(2);
    src.pad();
    whole_packet(12, 6);
    src.idle_beats(1);
    send_and_drain("counters");
    check_counters("counters");
    apb_write(REG_COUNT_CLEAR, 32'h0000_0005);
    model.counters[COUNT_CRC] = 0;
    model.counters[COUNT_DROP] = 0;
    check_counters("COUNT_CLEAR of counters 0 and 2");
    apb_write(REG_COUNT_CLEAR, 32'h0000_007F);
    foreach (model.counters[i])
      model.counters[i] = 0;
    check_counters("COUNT_CLEAR of every counter");

    // COUNT_CLEAR against a bad-CRC word in every cycle
    for (int i = 0; i < 8; i++)
      src.icw(EOP_NONE, 1);
    send_and_drain("one bad word per beat");
    for (int i = 0; i < 200; i++) begin
      src.icw(EOP_NONE, 1);
      src.random_data(0);
      repeat (7)
        src.icw(EOP_NONE);
    end
    wait_cycles(60);
    start_cycle = cycle;
    apb_write(REG_COUNT_CLEAR, 32'h0000_0001);
    end_cycle = cycle;
    while (src.beats.size() > 0)
      @(posedge clk);
    first_event = model.beat_count - 200;
    events = 0;
    for (int b = first_event; b < model.beat_count; b++)
      if (model.beat_cycle[b] >= start_cycle - 12)
        events++;
    high = events;
    events = 0;
    for (int b = first_event; b < model.beat_count; b++)
      if (model.beat_cycle[b] > end_cycle)
        events++;
    low = events;
    wait_cycles(20);
    apb_read(REG_COUNT_BASE, data);
    $display("registers: COUNT_CRC %0d after a clear during the stream, bounds %0d to %0d", data, low, high);
    check(data >= low && data <= high, $sformatf("COUNT_CRC %0d after a clear during the stream, outside %0d to %0d", data, low, high));
    model.counters[COUNT_CRC] = data;
    apb_write(REG_COUNT_BASE + 12'(4 * COUNT_CRC), 32'hFFFF_0000);
    expect_register(REG_COUNT_BASE, data, "COUNT_CRC after a write");

    // COUNT_CLEAR bit 7 against a new peak in every cycle. The buffer is
    // filled first and partly drained, so that only the clear can bring the
    // register below 128.
    stall_backlog(34, 24, entries);
    add_beats(34, ENTRIES - entries);
    check_status("buffer full", ENTRIES, 1);
    check_peak("buffer full", ENTRIES);
    repeat (ENTRIES - entries)
      ready_script.push_back(1);
    wait (ready_script.size() == 0);
    wait_cycles(40);
    read_entries(entries);
    stream = ENTRIES - 1 - entries;
    first_event = model.beat_count;
    queue_packet_beats(34, stream);
    while (model.beat_count < first_event + 8)
      @(posedge clk);
    start_cycle = cycle;
    apb_write(REG_COUNT_CLEAR, 32'h0000_0080);
    end_cycle = cycle;
    while (src.beats.size() > 0)
      @(posedge clk);
    wait_cycles(4);
    $display("registers: clear of BUFFER_PEAK in cycles %0d to %0d, beats of the stream in cycles %0d to %0d", start_cycle,
             end_cycle, model.beat_cycle[first_event], model.beat_cycle[first_event + stream - 1]);
    check(model.beat_cycle[first_event] + 2 < start_cycle && model.beat_cycle[first_event + stream - 1] > end_cycle,
          "registers: the stream of beats did not span the clear of BUFFER_PEAK");
    check_status("stream after the clear", ENTRIES - 1, 1);
    check_peak("stream after the clear", ENTRIES - 1);
    ready_percent = 100;
    drain("registers: stream after the clear");
    check_peak("stream drained", ENTRIES - 1);

    // Watermarks, STATUS and fc_link_xoff one beat at a time
    apb_write(REG_WATERMARK, 32'h0003_0008);
    ready_percent = 0;
    expected_xoff = 0;
    previous = 0;
    for (int i = 0; i < 16; i++) begin
      whole_packet(33, 5);
      src.pad();
      wait_cycles(30);
      apb_read(REG_STATUS, data);
      occupancy = data[7:0];
      check(occupancy == previous || occupancy == previous + 1, $sformatf("watermark: %0d entries after %0d and one more beat", occupancy, previous));
      if (i > 12)
        check(occupancy == previous + 1, "watermark: a stalled buffer did not take the beat");
      if (occupancy >= 8)
        expected_xoff = 1;
      else if (occupancy <= 3)
        expected_xoff = 0;
      check(data[8] == expected_xoff && fc_link_xoff == expected_xoff,
            $sformatf("watermark: %0d entries, fc_link_xoff %0d and STATUS %0d, expected %0d", occupancy, fc_link_xoff, data[8], expected_xoff));
      previous = occupancy;
    end
    for (int i = 0; i < 20; i++) begin
      ready_script.push_back(1);
      @(posedge clk);
      wait (ready_script.size() == 0);
      wait_cycles(30);
      apb_read(REG_STATUS, data);
      occupancy = data[7:0];
      check(occupancy == previous || occupancy == previous - 1 || (previous == 0 && occupancy == 0),
            $sformatf("watermark: %0d entries after %0d and one transfer", occupancy, previous));
      if (occupancy >= 8)
        expected_xoff = 1;
      else if (occupancy <= 3)
        expected_xoff = 0;
      check(data[8] == expected_xoff && fc_link_xoff == expected_xoff,
            $sformatf("watermark: %0d entries, fc_link_xoff %0d and STATUS %0d, expected %0d", occupancy, fc_link_xoff, data[8], expected_xoff));
      previous = occupancy;
    end
    ready_percent = 100;
    apb_write(REG_WATERMARK, RESET_WATERMARK);
    final_checks("registers");
  endtask

  // ==========================================================================
  // Run 10: bad-CRC control words
  // ==========================================================================

  // Packets that must end with seg_error are given in marked, and packets
  // that must end without it in clean, one EOP each
  task automatic expect_endings(string step, int marked[$], int clean[$], int eops[256], int clean_eops[256]);
    foreach (marked[i])
      check(eop_total[marked[i]] - eops[marked[i]] == 1 && eop_clean[marked[i]] == clean_eops[marked[i]],
            $sformatf("%s: channel %0d ended %0d packets, %0d without seg_error, expected one with seg_error", step, marked[i],
                      eop_total[marked[i]] - eops[marked[i]], eop_clean[marked[i]] - clean_eops[marked[i]]));
    foreach (clean[i])
      check(eop_total[clean[i]] - eops[clean[i]] == 1 && eop_clean[clean[i]] - clean_eops[clean[i]] == 1,
            $sformatf("%s: channel %0d ended %0d packets, %0d without seg_error, expected one without", step, clean[i],
                      eop_total[clean[i]] - eops[clean[i]], eop_clean[clean[i]] - clean_eops[clean[i]]));
  endtask

  // The same for SOP segments, which must not also carry the EOP
  task automatic expect_starts(string step, int marked[$], int clean[$], int sops[256], int clean_sops[256]);
    foreach (marked[i])
      check(sop_total[marked[i]] - sops[marked[i]] == 1 && sop_clean[marked[i]] == clean_sops[marked[i]],
            $sformatf("%s: channel %0d started %0d packets, %0d without seg_error, expected one with seg_error", step, marked[i],
                      sop_total[marked[i]] - sops[marked[i]], sop_clean[marked[i]] - clean_sops[marked[i]]));
    foreach (clean[i])
      check(sop_total[clean[i]] - sops[clean[i]] == 1 && sop_clean[clean[i]] - clean_sops[clean[i]] == 1,
            $sformatf("%s: channel %0d started %0d packets, %0d without seg_error, expected one without", step, clean[i],
                      sop_total[clean[i]] - sops[clean[i]], sop_clean[clean[i]] - clean_sops[clean[i]]));
  endtask

  task automatic test_bad_crc();
    int          eops[256];
    int          clean_eops[256];
    int unsigned start[COUNTERS];

    ready_percent = 100;
    src.pad();
    start = model.counters;

    // Channels 5, 7 and 9 open. After the burst of 9, the word that opens a
    // middle burst of 5 arrives with channel bit 1 flipped, so it reads 7.
    eops = eop_total;
    clean_eops = eop_clean;
    src.bcw(5, 1, EOP_NONE);
    src.random_data(6);
    src.bcw(7, 1, EOP_NONE);
    src.random_data(6);
    src.bcw(9, 1, EOP_NONE);
    src.random_data(6);
    src.bcw(5, 0, EOP_NONE, 0, 64'h2 << 32);
    src.random_data(6);
    src.bcw(11, 1, EOP_NONE);
    src.random_data(6);
    src.bcw(5, 0, eop_format(0));
    src.random_data(6);
    src.bcw(7, 0, eop_format(0));
    src.random_data(6);
    src.bcw(9, 0, eop_format(0));
    src.random_data(6);
    src.icw(eop_format(0));
    src.idle_beats(1);
    send_and_drain("bad CRC: flipped channel");
    expect_endings("bad CRC: flipped channel", '{5, 7, 9}, '{11}, eops, clean_eops);

    // Channel 20 opens in the beat before the bad word, so its update is
    // still in the context loop, and the bad ICW closes the open burst of 21.
    // Channel 22 opens after it in the same beat.
    eops = eop_total;
    clean_eops = eop_clean;
    align_to(0);
    src.bcw(20, 1, EOP_NONE);
    src.random_data(3);
    src.bcw(21, 1, EOP_NONE);
    src.random_data(3);
    src.random_data(2);
    src.icw(EOP_NONE, 1);
    src.bcw(22, 1, EOP_NONE);
    src.random_data(4);
    src.bcw(20, 0, eop_format(0));
    src.random_data(4);
    src.bcw(21, 0, eop_format(0));
    src.random_data(4);
    src.icw(eop_format(0));
    src.idle_beats(1);
    send_and_drain("bad CRC: context in flight");
    expect_endings("bad CRC: context in flight", '{20, 21}, '{22}, eops, clean_eops);

    // Twelve packets open and no burst open at the bad ICW, then 42 opens
    eops = eop_total;
    clean_eops = eop_clean;
    for (int c = 30; c < 42; c++) begin
      src.bcw(c, 1, EOP_NONE);
      src.random_data(4);
    end
    src.icw(EOP_NONE);
    src.idle_beats(1);
    src.icw(EOP_NONE, 1);
    src.pad();
    src.bcw(42, 1, EOP_NONE);
    src.random_data(4);
    for (int c = 30; c < 42; c++) begin
      src.bcw(c, 0, eop_format(0));
      src.random_data(4);
    end
    src.icw(eop_format(0));
    src.idle_beats(1);
    send_and_drain("bad CRC: no burst open");
    expect_endings("bad CRC: no burst open", '{30, 31, 32, 33, 34, 35, 36, 37, 38, 39, 40, 41}, '{42}, eops, clean_eops);

    check(model.counters[COUNT_CRC] - start[COUNT_CRC] == 3,
          $sformatf("bad CRC: reference model counts %0d bad-CRC words, the sequence gives 3", model.counters[COUNT_CRC] - start[COUNT_CRC]));

    carried_bursts();
    final_checks("bad CRC");
  endtask

  // Every channel in turn is the burst carried into the next beat and closed
  // there by its EOP: a clean packet, a packet marked by a bad-CRC ICW in the
  // beat before, and a packet opened with an abort by a BCW in lane 7
  task automatic carried_bursts();
    int eops[256];
    int clean_eops[256];
    int every[$];
    int none[$];

    for (int c = 0; c < NUM_CHANNELS; c++)
      every.push_back(c);

    // Clean, each BCW in lane 2 closing the packet before it
    eops = eop_total;
    clean_eops = eop_clean;
    src.pad();
    align_to(2);
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      src.bcw(c, 1, c == 0 ? EOP_NONE : eop_format(c % 8));
      src.random_data(7);
    end
    src.icw(eop_format(0));
    src.idle_beats(1);
    send_and_drain("bad CRC: carried bursts");
    expect_endings("bad CRC: carried bursts", none, every, eops, clean_eops);

    // Marked by a bad-CRC ICW that ends the first burst
    eops = eop_total;
    clean_eops = eop_clean;
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      src.bcw(c, 1, EOP_NONE);
      src.random_data(2);
      src.icw(EOP_NONE, 1);
      src.bcw(c, 0, EOP_NONE);
      src.random_data(5);
      src.icw(eop_format(c % 8));
      src.pad();
    end
    src.idle_beats(1);
    send_and_drain("bad CRC: carried bursts after a bad ICW");
    expect_endings("bad CRC: carried bursts after a bad ICW", every, none, eops, clean_eops);

    // Aborted, the empty burst closed with EOP making the channel
    // abort-pending. The SOP BCW takes lane 7 of a beat of its own, as a third
    // BCW in the first beat would be discarded.
    eops = eop_total;
    clean_eops = eop_clean;
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      src.bcw(c, 1, EOP_NONE);
      src.random_data(3);
      src.bcw(c, 0, EOP_NONE);
      src.icw(eop_format(0));
      src.pad();
      align_to(7);
      src.bcw(c, 1, EOP_NONE);
      src.random_data(9);
      src.icw(eop_format(c % 8));
      src.pad();
    end
    src.idle_beats(1);
    send_and_drain("bad CRC: carried bursts after an abort");
    expect_endings("bad CRC: carried bursts after an abort", every, none, eops, clean_eops);
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    src = new();
    model = new();
    check(crc24_bytes("123456789") == 24'hB4F3E6, "CRC-24 of \"123456789\" is not 0xB4F3E6");

    // Both resets from time 0
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (6) @(posedge pclk);
    #2.3;
    presetn = 1'b1;
    wait_cycles(2);
    #(period_ns * 0.37);
    rst_n = 1'b1;
    wait_cycles(12);
    wait_pclk(4);
    expect_register(REG_PARAMS, NUM_CHANNELS, "PARAMS");

    if (test_name != "registers")
      prime_channels();

    case (test_name)
      "workload":   test_workload();
      "random":     test_random();
      "random_errors": test_random_errors();
      "errors":     test_errors();
      "overflow":   test_overflow();
      "stall":      test_stall();
      "hold":       test_hold();
      "core_reset": test_core_reset();
      "apb_reset":  test_apb_reset();
      "bad_crc":    test_bad_crc();
      "registers":  test_registers();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase

    $display("FIGURE cycles %0d", cycle);
    $display("%s: %0d beats in, %0d dropped, %0d beats out, %0d with two segments, %0d with three", test_name,
             model.beat_count, model.beats_dropped, transfers, two_segments, three_segments);
    $display("%s: %0d words compared, %0d packets ended, %0d with error, %0d aborted at SOP, %0d held words, %0d flow status changes",
             test_name, words_compared, packets_seen, packets_failed, aborts_seen, held_seen, fc_changes);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  // Watchdog
  initial begin
    #(watchdog_ns);
    fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
