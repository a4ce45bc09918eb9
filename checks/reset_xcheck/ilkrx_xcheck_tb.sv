// ============================================================================
// ilkrx_xcheck_tb.sv -- four-state check of control outputs after reset
// ============================================================================

`timescale 1ns/1ps

module ilkrx_xcheck_tb;

  localparam real CLK_HALF  = 0.476;
  localparam real PCLK_HALF = 5.0;
  localparam int  ID_VALUE  = 32'h494C4B52;
  localparam int  APB_LIMIT = 64;
  localparam int  CHECKED   = 9;
  localparam int  SETTLE    = 4;

  // ==========================================================================
  // Device
  // ==========================================================================

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         pcs_valid = 1'b0;
  logic [7:0]   pcs_ctrl = '0;
  logic [511:0] pcs_data = '0;
  logic         seg_valid;
  logic         seg_ready = 1'b1;
  logic [511:0] seg_data;
  logic [2:0]   seg_enable;
  logic [8:0]   seg_last;
  logic [23:0]  seg_channel;
  logic [2:0]   seg_sop;
  logic [2:0]   seg_eop;
  logic [8:0]   seg_empty;
  logic [2:0]   seg_error;
  logic [`XCHECK_CHANNELS-1:0] fc_chan_xoff;
  logic         fc_link_xoff;
  logic         pclk = 1'b0;
  logic         presetn = 1'b0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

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

  always #(CLK_HALF) clk = ~clk;
  always #(PCLK_HALF) pclk = ~pclk;

  // ==========================================================================
  // Reset-value monitor
  // ==========================================================================

  // Outputs are compared with their reset values while each reset pin is
  // low, once SETTLE edges of its clock have passed (two or three cycles of
  // the synchronizer and one of the flop). A register left out of the reset
  // is loaded from reset registers early in the reset, so it is no longer
  // unknown after it.
  int          clk_reset_edges = 0;
  int          pclk_reset_edges = 0;
  int          held_samples [CHECKED];
  int          held_wrong [CHECKED];
  realtime     held_first [CHECKED];
  string       held_seen [CHECKED];
  string       held_value [CHECKED] = '{"0", "0", "0", "0", "0", "all 1", "1", "0", "0"};

  function automatic void sample_held(input int index, input logic wrong, input string seen);
    held_samples[index]++;
    if (wrong) begin
      if (held_wrong[index] == 0) begin
        held_first[index] = $realtime;
        held_seen[index] = seen;
      end
      held_wrong[index]++;
    end
  endfunction

  initial begin
    for (int index = 0; index < CHECKED; index++) begin
      held_samples[index] = 0;
      held_wrong[index] = 0;
      held_first[index] = 0.0;
      held_seen[index] = "";
    end
  end

  always @(posedge clk) begin
    clk_reset_edges = (rst_n === 1'b0) ? clk_reset_edges + 1 : 0;
  end

  always @(posedge pclk) begin
    pclk_reset_edges = (presetn === 1'b0) ? pclk_reset_edges + 1 : 0;
  end

  always @(negedge clk) begin
    if (rst_n === 1'b0 && clk_reset_edges >= SETTLE) begin
      sample_held(0, seg_valid !== 1'b0, $sformatf("%h", seg_valid));
      sample_held(1, seg_enable !== '0, $sformatf("%h", seg_enable));
      sample_held(2, seg_sop !== '0, $sformatf("%h", seg_sop));
      sample_held(3, seg_eop !== '0, $sformatf("%h", seg_eop));
      sample_held(4, seg_error !== '0, $sformatf("%h", seg_error));
      sample_held(5, fc_chan_xoff !== '1, $sformatf("%h", fc_chan_xoff));
      sample_held(6, fc_link_xoff !== 1'b1, $sformatf("%h", fc_link_xoff));
    end
  end

  always @(negedge pclk) begin
    if (presetn === 1'b0 && pclk_reset_edges >= SETTLE) begin
      sample_held(7, apb_pready !== 1'b0, $sformatf("%h", apb_pready));
      sample_held(8, apb_pslverr !== 1'b0, $sformatf("%h", apb_pslverr));
    end
  end

  // ==========================================================================
  // Unknown-value monitor
  // ==========================================================================

  // Outputs are sampled at the falling edge of their own clock, once both
  // resets have been applied, so that a zero-delay netlist has settled.
  logic        watching = 1'b0;
  int          samples [CHECKED];
  int          unknown [CHECKED];
  realtime     first_seen [CHECKED];
  string       names [CHECKED] = '{"seg_valid", "seg_enable", "seg_sop", "seg_eop", "seg_error",
                                   "fc_chan_xoff", "fc_link_xoff", "apb_pready", "apb_pslverr"};
  int          output_beats = 0;

  function automatic void sample(input int index, input logic bad);
    samples[index]++;
    if (bad) begin
      if (unknown[index] == 0) begin
        first_seen[index] = $realtime;
      end
      unknown[index]++;
    end
  endfunction

  initial begin
    for (int index = 0; index < CHECKED; index++) begin
      samples[index] = 0;
      unknown[index] = 0;
      first_seen[index] = 0.0;
    end
  end

  always @(negedge clk) begin
    if (watching) begin
      sample(0, $isunknown(seg_valid));
      sample(1, $isunknown(seg_enable));
      sample(2, $isunknown(seg_sop));
      sample(3, $isunknown(seg_eop));
      sample(4, $isunknown(seg_error));
      sample(5, $isunknown(fc_chan_xoff));
      sample(6, $isunknown(fc_link_xoff));
      if (seg_valid === 1'b1 && seg_ready === 1'b1) begin
        output_beats++;
      end
    end
  end

  always @(negedge pclk) begin
    if (watching) begin
      sample(7, $isunknown(apb_pready));
      sample(8, $isunknown(apb_pslverr));
    end
  end

  // ==========================================================================
  // Beat stimulus
  // ==========================================================================

  logic [23:0] crc_state = 24'hFFFFFF;

  function automatic logic [23:0] crc24_word(input logic [23:0] state, input logic [63:0] word);
    logic [23:0] next;
    logic        feedback;
    next = state;
    for (int bit_index = 63; bit_index >= 0; bit_index--) begin
      feedback = next[23] ^ word[bit_index];
      next = {next[22:0], 1'b0};
      if (feedback) begin
        next = next ^ 24'h328B63;
      end
    end
    return next;
  endfunction

  function automatic logic [63:0] control_word(input logic burst, input logic sop, input logic [3:0] eop,
                                               input logic reset_calendar, input logic [15:0] flow,
                                               input logic [7:0] channel);
    logic [63:0] word;
    word = '0;
    word[63] = 1'b1;
    word[62] = burst;
    word[61] = sop;
    word[60:57] = eop;
    word[56] = reset_calendar;
    word[55:40] = flow;
    word[39:32] = channel;
    return word;
  endfunction

  // Control words get their CRC-24 field here, in link order.
  task automatic send_beat(input logic [7:0] ctrl, input logic [511:0] words);
    logic [63:0] word;
    @(negedge clk);
    for (int lane = 0; lane < 8; lane++) begin
      word = words[64*lane +: 64];
      if (ctrl[lane]) begin
        word[23:0] = ~crc24_word(crc_state, word);
        crc_state = 24'hFFFFFF;
      end else begin
        crc_state = crc24_word(crc_state, word);
      end
      pcs_data[64*lane +: 64] = word;
    end
    pcs_ctrl = ctrl;
    pcs_valid = 1'b1;
  endtask

  task automatic idle_beats(input int count);
    repeat (count) begin
      @(negedge clk);
      pcs_valid = 1'b0;
      pcs_ctrl = '0;
      pcs_data = '0;
    end
  endtask

  function automatic logic [63:0] data_word(input int beat, input int lane);
    logic [31:0] pattern;
    pattern = 32'h0123_4567 ^ 32'(beat * 8 + lane);
    return {16'hDA7A, 8'(beat), 8'(lane), pattern};
  endfunction

  task automatic send_traffic();
    logic [511:0] words;

    // SOP on channel 1, calendar restart, all XON
    words[0 +: 64] = control_word(1'b1, 1'b1, 4'b0000, 1'b1, 16'hFFFF, 8'd1);
    for (int lane = 1; lane < 8; lane++) begin
      words[64*lane +: 64] = data_word(0, lane);
    end
    send_beat(8'b0000_0001, words);

    // EOP of channel 1 and SOP on channel 2 mid-beat
    for (int lane = 0; lane < 8; lane++) begin
      words[64*lane +: 64] = data_word(1, lane);
    end
    words[192 +: 64] = control_word(1'b1, 1'b1, 4'b1000, 1'b0, 16'h00FF, 8'd2);
    send_beat(8'b0000_1000, words);

    // Channel 3 opens and ends the beat with a lane-7 data word
    for (int lane = 0; lane < 8; lane++) begin
      words[64*lane +: 64] = data_word(2, lane);
    end
    words[384 +: 64] = control_word(1'b1, 1'b1, 4'b1000, 1'b0, 16'hF0F0, 8'd3);
    send_beat(8'b0100_0000, words);

    // Idle control words close channel 3 and take no buffer entry
    words[0 +: 64] = control_word(1'b0, 1'b0, 4'b1100, 1'b0, 16'hFFFF, 8'd0);
    for (int lane = 1; lane < 8; lane++) begin
      words[64*lane +: 64] = control_word(1'b0, 1'b0, 4'b0000, 1'b0, 16'hFFFF, 8'd0);
    end
    send_beat(8'b1111_1111, words);

    idle_beats(1);
  endtask

  // ==========================================================================
  // APB access
  // ==========================================================================

  logic        apb_timeout = 1'b0;
  logic        write_error = 1'b0;
  logic [31:0] id_read = '0;
  logic        id_error = 1'b0;
  logic [31:0] params_read = '0;
  logic        params_error = 1'b0;

  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error);
    int waited;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(negedge pclk);
    apb_penable = 1'b1;
    waited = 0;
    rdata = 'x;
    error = 1'bx;
    forever begin
      @(posedge pclk);
      if (apb_pready === 1'b1) begin
        rdata = apb_prdata;
        error = apb_pslverr;
        break;
      end
      waited++;
      if (waited >= APB_LIMIT) begin
        apb_timeout = 1'b1;
        break;
      end
    end
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  int failures;

  initial begin
    logic [31:0] read_data;

    // Both resets, long enough for each synchronizer and pclk side
    repeat (6) @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    watching = 1'b1;

    // Beats once the core reset has ended, with a stall while they leave
    repeat (8) @(negedge clk);
    send_traffic();
    repeat (6) @(negedge clk);
    seg_ready = 1'b0;
    repeat (3) @(negedge clk);
    seg_ready = 1'b1;

    // One write and two reads once the bridge is armed
    repeat (4) @(posedge pclk);
    apb_access(1'b1, 12'h010, 32'h0030_0050, read_data, write_error);
    apb_access(1'b0, 12'h000, 32'h0, id_read, id_error);
    apb_access(1'b0, 12'h004, 32'h0, params_read, params_error);

    // Quiet tail
    repeat (60) @(negedge clk);

    // Report
    failures = 0;
    for (int index = 0; index < CHECKED; index++) begin
      if (unknown[index] != 0) begin
        failures++;
        $display("XCHECK %-14s unknown %6d of %6d samples, first at %0.3f ns  limit 0  FAIL",
                 names[index], unknown[index], samples[index], first_seen[index]);
      end else begin
        $display("XCHECK %-14s unknown %6d of %6d samples                       limit 0  pass",
                 names[index], unknown[index], samples[index]);
      end
    end
    for (int index = 0; index < CHECKED; index++) begin
      if (held_wrong[index] != 0) begin
        failures++;
        $display("XCHECK %-24s not %-12s %6d of %6d samples, first %s at %0.3f ns  limit 0  FAIL",
                 {names[index], " in reset"}, held_value[index], held_wrong[index], held_samples[index],
                 held_seen[index], held_first[index]);
      end else begin
        $display("XCHECK %-24s not %-12s %6d of %6d samples  limit 0  pass",
                 {names[index], " in reset"}, held_value[index], held_wrong[index], held_samples[index]);
      end
    end
    if (samples[0] == 0 || samples[7] == 0 || held_samples[0] == 0 || held_samples[7] == 0) begin
      failures++;
      $display("XCHECK no samples were taken");
    end
    if (output_beats == 0) begin
      failures++;
      $display("XCHECK output beats   %6d  limit at least 1  FAIL", output_beats);
    end else begin
      $display("XCHECK output beats   %6d  limit at least 1  pass", output_beats);
    end
    if (apb_timeout || write_error !== 1'b0) begin
      failures++;
      $display("XCHECK APB write       timeout %b error %b  limit 0  FAIL", apb_timeout, write_error);
    end else begin
      $display("XCHECK APB write       timeout %b error %b  limit 0  pass", apb_timeout, write_error);
    end
    if (apb_timeout || id_error !== 1'b0 || id_read !== ID_VALUE) begin
      failures++;
      $display("XCHECK ID read        %h error %b  limit %h  FAIL", id_read, id_error, ID_VALUE);
    end else begin
      $display("XCHECK ID read        %h error %b  limit %h  pass", id_read, id_error, ID_VALUE);
    end
    if (apb_timeout || params_error !== 1'b0 || params_read[7:0] !== `XCHECK_CHANNELS) begin
      failures++;
      $display("XCHECK channels       %0d in PARAMS  limit %0d ports  FAIL", params_read[7:0], `XCHECK_CHANNELS);
    end else begin
      $display("XCHECK channels       %0d in PARAMS  limit %0d ports  pass", params_read[7:0], `XCHECK_CHANNELS);
    end
    if (failures == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #20000;
    $display("XCHECK FAIL watchdog");
    $finish;
  end

endmodule
