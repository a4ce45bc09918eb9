// ============================================================================
// ilkrx_context.sv -- channel context file and packet length
// ============================================================================

module ilkrx_context
  import ilkrx_pkg::*;
#(
  parameter int NUM_CHANNELS = 48
) (
  input  logic                        clk,
  input  logic                        rst,

  // Beat in the W3 register
  input  logic                        w3_valid,
  input  logic                        w3_dropped,

  // Bursts of the beat at W2
  input  logic [LANES-1:2]            lane_late,
  input  logic [LANES-1:2][7:0]       lane_channel,
  input  logic [2:0]                  burst_active,
  input  logic [2:0][7:0]             burst_channel,
  input  logic [2:0]                  burst_sop,
  input  logic [2:0][3:0]             burst_words,
  input  logic                        burst_data_before,
  input  logic [2:0][LANES-1:0]       burst_lanes,
  input  logic [2:1][LANES-1:0]       burst_open_lane,
  input  logic [2:0]                  burst_closed,
  input  logic [2:0][LANES-1:0]       burst_close_lane,
  input  logic [2:0][3:0]             burst_format,
  input  logic [2:0]                  burst_continues,
  input  logic [2:0]                  burst_same,
  input  logic [NUM_CHANNELS-1:0]     burst1_select,
  input  logic [NUM_CHANNELS-1:0]     burst2_select,
  input  logic                        framing_error,

  // Verdicts at W3
  input  logic [LANES-1:0]            crc_bad,

  // Held word closed by timeout, in a cycle without a beat at W4
  input  logic                        timeout,
  input  logic [7:0]                  timeout_channel,

  input  logic [LENGTH_BITS-1:0]      cfg_max_length,

  // Word 0 of the beat at W4, closing the previous beat's lane-7 word
  output logic                        next_eop,
  output logic [2:0]                  next_empty,
  output logic                        next_error,

  // Segments of the beat at W4
  output logic [2:0]                  segment_deliver,
  output logic [2:0][3:0]             segment_words,
  output logic [2:0][7:0]             segment_channel,
  output logic [2:0][LANES-1:0]       segment_lanes,
  output logic [2:0]                  segment_sop,
  output logic [2:0]                  segment_eop,
  output logic [2:0][2:0]             segment_empty,
  output logic [2:0]                  segment_error,
  output logic [2:0]                  segment_tail,
  output logic                        tail_error,
  output logic [LANES-1:0]            tail_over,

  // Beat events at W4
  output logic                        count_framing,
  output logic [2:0]                  length_events
);

  // Context bits of a channel
  localparam int OPEN    = 3;
  localparam int PENDING = 2;
  localparam int ABORT   = 1;
  localparam int ERROR   = 0;

  localparam logic [3:0] RESET_STATE = 4'b0010;

  // ==========================================================================
  // Functions
  // ==========================================================================

  function automatic logic [11:0] pick_count(input logic [NUM_CHANNELS-1:0] select,
                                             input logic [NUM_CHANNELS-1:0][11:0] table_in);
    logic [11:0] value;
    value = '0;
    for (int index = 0; index < NUM_CHANNELS; index++)
      value = value | (table_in[index] & {12{select[index]}});
    return value;
  endfunction

  function automatic logic [3:0] pick_state(input logic [NUM_CHANNELS-1:0] select,
                                            input logic [NUM_CHANNELS-1:0][3:0] table_in);
    logic [3:0] value;
    value = '0;
    for (int index = 0; index < NUM_CHANNELS; index++)
      value = value | (table_in[index] & {4{select[index]}});
    return value;
  endfunction

  // Channel number to one-hot, from two 4-bit predecoded halves
  function automatic logic [NUM_CHANNELS-1:0] channel_select(input logic [7:0] channel);
    logic [15:0]             high;
    logic [15:0]             low;
    logic [NUM_CHANNELS-1:0] select;
    high = 16'b1 << channel[7:4];
    low  = 16'b1 << channel[3:0];
    for (int index = 0; index < NUM_CHANNELS; index++)
      select[index] = high[index / 16] & low[index % 16];
    return select;
  endfunction

  // Low nibble added, upper byte incremented on its carry, saturating at 4095
  function automatic logic [11:0] add_words(input logic [11:0] base, input logic [3:0] words);
    logic [4:0] low;
    logic [7:0] high;
    low  = {1'b0, base[3:0]} + {1'b0, words};
    high = base[11:4] + 8'd1;
    if (!low[4])
      return {base[11:4], low[3:0]};
    else if (&base[11:4])
      return 12'hFFF;
    else
      return {high, low[3:0]};
  endfunction

  function automatic logic [2:0] empty_bytes(input logic [3:0] format);
    return format[3] ? 3'(0) - format[2:0] : 3'd0;
  endfunction

  // BCW opening a burst of the channel
  function automatic logic [3:0] enter(input logic [3:0] state, input logic sop, input logic bad);
    logic [3:0] next;
    next = state;
    if (sop) begin
      next[ABORT]   = state[ABORT] | state[OPEN];
      next[ERROR]   = state[ABORT] | state[OPEN] | bad;
      next[OPEN]    = 1'b1;
      next[PENDING] = 1'b1;
    end else begin
      next[ERROR]   = state[ERROR] | (state[OPEN] & bad);
    end
    return next;
  endfunction

  // Data words of the burst, then the control word that closes it
  function automatic logic [3:0] leave(input logic [3:0] state, input logic data,
                                       input logic had_data, input logic closed,
                                       input logic eop, input logic bad);
    logic [3:0] next;
    next = state;
    if (data && next[OPEN]) begin
      next[PENDING] = 1'b0;
      next[ABORT]   = 1'b0;
    end
    if (closed && next[OPEN]) begin
      if (eop) begin
        next[OPEN] = 1'b0;
        if (!had_data) begin
          next[ABORT]   = 1'b1;
          next[PENDING] = 1'b0;
        end
      end else begin
        next[ERROR] = next[ERROR] | bad;
      end
    end
    return next;
  endfunction

  // ==========================================================================
  // W3: byte count read
  // ==========================================================================

  // Counts are kept in words. Bytes are 8 per word less the empty bytes of
  // the last, so the length check needs only the word count. The count of a
  // beat is added at W4 and written to the table one cycle later, so the
  // table lags by two beats and the last ends are forwarded.
  logic [NUM_CHANNELS-1:0][11:0] count_table;
  logic [11:0]                   carried_count;
  logic [2:0]                    ended_valid;
  logic [2:0][7:0]               ended_channel;
  logic [2:0][11:0]              ended_count;
  logic                          ended_fresh;

  function automatic logic [11:0] forward(input logic [7:0] channel, input logic [11:0] value,
                                          input logic [2:0] valid, input logic [2:0][7:0] tag,
                                          input logic [2:0][11:0] count);
    logic [11:0] result;
    result = value;
    for (int burst = 0; burst <= 2; burst++)
      if (valid[burst] && tag[burst] == channel)
        result = count[burst];
    return result;
  endfunction

  // Beat held in the W3 register, in W4
  logic [2:0]                   w3_active;
  logic [2:0][7:0]              w3_channel;
  logic [2:0]                   w3_sop;
  logic [2:0][3:0]              w3_words;
  logic [2:0]                   w3_had_data;
  logic [2:0][LANES-1:0]        w3_lanes;
  logic [2:1][LANES-1:0]        w3_open_lane;
  logic [2:0]                   w3_closed;
  logic [2:0][LANES-1:0]        w3_close_lane;
  logic [2:0][3:0]              w3_format;
  logic [2:0]                   w3_continues;
  logic [2:0]                   w3_same;
  logic [2:1][11:0]             w3_table_read;
  logic [2:1][1:0]              w3_source;
  logic [2:0][3:0]              w3_added;
  logic [2:0][13:0]             w3_eop_limit;
  logic [13:0]                  w3_tail_limit;
  logic [13:0]                  w3_tail_limit_next;
  logic [2:0]                   w3_tail_carry;
  logic [2:1][2:0]              w3_forward_hit;
  logic                         w3_limit_active;
  logic [NUM_CHANNELS-1:0]      w3_select0;
  logic [NUM_CHANNELS-1:0]      w3_select1;
  logic [NUM_CHANNELS-1:0]      w3_select2;
  logic [NUM_CHANNELS-1:0]      w3_late;
  logic                         w3_framing;

  // Base of each burst's count: zero after SOP, the carried burst's count,
  // burst 1's base when burst 2 continues the same packet, or the table
  localparam logic [1:0] FROM_ZERO    = 2'd0;
  localparam logic [1:0] FROM_CARRIED = 2'd1;
  localparam logic [1:0] FROM_TABLE   = 2'd2;
  localparam logic [1:0] FROM_BURST1  = 2'd3;

  logic [NUM_CHANNELS-1:0]      burst0_select;
  logic [2:1][11:0]             table_read;
  logic [2:1][1:0]              source;
  logic [2:0][3:0]              added;
  logic [2:0][13:0]             eop_limit;
  logic [13:0]                  tail_limit;
  logic [13:0]                  tail_limit_next;
  logic [2:0]                   tail_carry;
  logic [2:1][2:0]              forward_hit;

  always_comb begin
    burst0_select = channel_select(burst_channel[0]) & {NUM_CHANNELS{burst_active[0]}};

    table_read[1] = forward(burst_channel[1], pick_count(burst1_select, count_table),
                            ended_valid, ended_channel, ended_count);
    table_read[2] = forward(burst_channel[2], pick_count(burst2_select, count_table),
                            ended_valid, ended_channel, ended_count);

    added[0] = burst_words[0];
    if (burst_sop[1]) begin
      source[1] = FROM_ZERO;
      added[1]  = burst_words[1];
    end else if (burst_same[0]) begin
      source[1] = FROM_CARRIED;
      added[1]  = burst_words[0] + burst_words[1];
    end else begin
      source[1] = FROM_TABLE;
      added[1]  = burst_words[1];
    end

    if (burst_sop[2]) begin
      source[2] = FROM_ZERO;
      added[2]  = burst_words[2];
    end else if (burst_same[1]) begin
      source[2] = FROM_BURST1;
      added[2]  = added[1] + burst_words[2];
    end else if (burst_same[2]) begin
      source[2] = FROM_CARRIED;
      added[2]  = burst_words[0] + burst_words[2];
    end else begin
      source[2] = FROM_TABLE;
      added[2]  = burst_words[2];
    end

    // A packet is too long when 8 x (base + added) - empty > MAX_LENGTH,
    // that is when base > floor((MAX_LENGTH + empty) / 8) - added.
    tail_limit      = '0;
    tail_limit_next = '0;
    for (int burst = 0; burst <= 2; burst++) begin
      logic [14:0] with_empty;
      with_empty       = {1'b0, cfg_max_length} + {12'b0, empty_bytes(burst_format[burst])};
      eop_limit[burst] = 14'(with_empty >> 3) - {10'b0, added[burst]};
      if (burst_continues[burst]) begin
        tail_limit      = {3'b0, cfg_max_length[LENGTH_BITS-1:3]} - {10'b0, added[burst]};
        tail_limit_next = ({3'b0, cfg_max_length[LENGTH_BITS-1:3]} + 14'd1) - {10'b0, added[burst]};
      end
    end
    tail_carry = cfg_max_length[2:0];

    // Channels also in the beat now in W4, whose counts are forwarded
    // from the ended register in the next cycle
    for (int burst = 1; burst <= 2; burst++) begin
      logic [2:0] hit;
      logic [2:0] latest;
      for (int previous = 0; previous <= 2; previous++)
        hit[previous] = w3_valid & w3_active[previous]
                      & (w3_channel[previous] == burst_channel[burst]);
      for (int previous = 0; previous <= 2; previous++)
        latest[previous] = hit[previous] & ~|(hit >> (previous + 1));
      forward_hit[burst] = latest;
    end
  end

  // Late BCWs mark their channel's packet
  logic [NUM_CHANNELS-1:0]      late_select;

  always_comb begin
    late_select = '0;
    for (int lane = 2; lane < LANES; lane++)
      late_select = late_select
                  | (channel_select(lane_channel[lane]) & {NUM_CHANNELS{lane_late[lane]}});
  end

  // ==========================================================================
  // W3 register
  // ==========================================================================

  always_ff @(posedge clk) begin
    w3_active       <= burst_active;
    w3_channel      <= burst_channel;
    w3_sop          <= burst_sop;
    w3_words        <= burst_words;
    w3_had_data     <= {burst_words[2] != 0, burst_words[1] != 0,
                        burst_data_before | (burst_words[0] != 0)};
    w3_lanes        <= burst_lanes;
    w3_open_lane    <= burst_open_lane;
    w3_closed       <= burst_closed;
    w3_close_lane   <= burst_close_lane;
    w3_format       <= burst_format;
    w3_continues    <= burst_continues;
    w3_same         <= burst_same;
    w3_table_read   <= table_read;
    w3_source       <= source;
    w3_added        <= added;
    w3_eop_limit    <= eop_limit;
    w3_tail_limit      <= tail_limit;
    w3_tail_limit_next <= tail_limit_next;
    w3_tail_carry      <= tail_carry;
    w3_forward_hit  <= forward_hit;
    w3_limit_active <= cfg_max_length != '1;
    w3_select0      <= burst0_select;
    w3_select1      <= burst1_select;
    w3_select2      <= burst2_select;
    w3_late         <= late_select;
    w3_framing      <= framing_error;
  end

  // ==========================================================================
  // W4: byte count loop
  // ==========================================================================

  logic [2:0][11:0]             count_end;
  logic [2:0]                   too_long;
  logic [LANES-1:0]             tail_too_long;

  // The burst bases live in a variable of the block. Burst 2 takes burst 1's
  // base, and a module signal read back in the block that drives it became a
  // combinational loop in synthesis.
  always_comb begin
    logic [2:1][11:0] latest;
    logic [2:0][11:0] start;
    logic [11:0]      tail_base;
    logic             above;
    logic             above_next;

    for (int burst = 1; burst <= 2; burst++) begin
      logic [2:0] hit;
      hit            = w3_forward_hit[burst];
      latest[burst]  = w3_table_read[burst];
      for (int previous = 0; previous <= 2; previous++)
        if (hit[previous])
          latest[burst] = ended_count[previous];
    end

    start[0] = carried_count;
    case (w3_source[1])
      FROM_ZERO:    start[1] = '0;
      FROM_CARRIED: start[1] = carried_count;
      default:      start[1] = latest[1];
    endcase
    case (w3_source[2])
      FROM_ZERO:    start[2] = '0;
      FROM_CARRIED: start[2] = carried_count;
      FROM_TABLE:   start[2] = latest[2];
      default:      start[2] = start[1];
    endcase

    tail_base = '0;
    for (int burst = 0; burst <= 2; burst++) begin
      count_end[burst] = add_words(start[burst], w3_added[burst]);
      too_long[burst]  = w3_limit_active
                       & ($signed({2'b0, start[burst]}) > $signed(w3_eop_limit[burst]));
      if (w3_continues[burst])
        tail_base = start[burst];
    end

    // The limit for empty bytes e is the tail limit, plus one where the
    // remainder and e carry into the next word
    above      = $signed({2'b0, tail_base}) > $signed(w3_tail_limit);
    above_next = $signed({2'b0, tail_base}) > $signed(w3_tail_limit_next);
    for (int empty = 0; empty < LANES; empty++)
      tail_too_long[empty] = w3_limit_active
                           & ({1'b0, w3_tail_carry} + 4'(empty) >= 4'd8 ? above_next : above);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ended_valid <= '0;
      ended_fresh <= 1'b0;
    end else begin
      ended_fresh <= w3_valid;
      if (w3_valid)
        ended_valid <= w3_active;
    end
    if (w3_valid) begin
      ended_channel <= w3_channel;
      ended_count   <= count_end;
      if (w3_continues[2])
        carried_count <= count_end[2];
      else if (w3_continues[1])
        carried_count <= count_end[1];
      else if (w3_continues[0])
        carried_count <= count_end[0];
    end
  end

  logic [2:0][NUM_CHANNELS-1:0] ended_select;

  always_comb begin
    for (int burst = 0; burst <= 2; burst++)
      ended_select[burst] = channel_select(ended_channel[burst])
                          & {NUM_CHANNELS{ended_valid[burst] & ended_fresh}};
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < NUM_CHANNELS; index++) begin
      if (ended_select[2][index])
        count_table[index] <= ended_count[2];
      else if (ended_select[1][index])
        count_table[index] <= ended_count[1];
      else if (ended_select[0][index])
        count_table[index] <= ended_count[0];
    end
  end

  // ==========================================================================
  // W4: context loop
  // ==========================================================================

  logic [2:1]                   open_bad;
  logic [2:0]                   close_bad;
  logic [2:0]                   eop_format;
  logic [2:0]                   data;

  always_comb begin
    open_bad[1] = |(w3_open_lane[1] & crc_bad);
    open_bad[2] = |(w3_open_lane[2] & crc_bad);
    for (int burst = 0; burst <= 2; burst++) begin
      close_bad[burst]  = |(w3_close_lane[burst] & crc_bad);
      eop_format[burst] = w3_format[burst] != 4'd0;
      data[burst]       = w3_words[burst] != 4'd0;
    end
  end

  // Bad-CRC marks
  logic [2:1]                   bad_since_open;
  logic [2:1]                   bad_before_open;
  logic                         bad_between;
  logic [2:1]                   sop_after_bad;
  logic [NUM_CHANNELS-1:0]      bad_mark;

  // Lanes at or after each switched-to burst's BCW
  function automatic logic [LANES-1:0] from_lane(input logic [LANES-1:0] lanes);
    from_lane[0] = lanes[0];
    for (int lane = 1; lane < LANES; lane++) begin
      from_lane[lane] = from_lane[lane-1] | lanes[lane];
    end
  endfunction

  logic [LANES-1:0]             from_open1;
  logic [LANES-1:0]             from_open2;

  assign from_open1 = from_lane(w3_open_lane[1]);
  assign from_open2 = from_lane(w3_open_lane[2]);

  always_comb begin
    bad_since_open[1]  = |(crc_bad & from_open1);
    bad_since_open[2]  = |(crc_bad & from_open2);
    bad_before_open[1] = |(crc_bad & ~from_open1);
    bad_before_open[2] = |(crc_bad & ~from_open2);
    sop_after_bad      = w3_sop[2:1] & ~bad_since_open;
    bad_between        = |(crc_bad & from_open1 & ~from_open2);

    // A bad word marks every open packet. The mark is ORed into the next
    // state after the loop, so a channel whose SOP follows the last bad word
    // of the beat is left out, as its new packet starts clean.
    for (int index = 0; index < NUM_CHANNELS; index++)
      bad_mark[index] = w3_valid & (|crc_bad)
                      & ~(w3_select1[index] & sop_after_bad[1])
                      & ~(w3_select2[index] & sop_after_bad[2]);
  end

  logic [NUM_CHANNELS-1:0]      timeout_select;
  logic [NUM_CHANNELS-1:0][3:0] context_state;
  logic [NUM_CHANNELS-1:0][3:0] context_next;

  assign timeout_select = channel_select(timeout_channel) & {NUM_CHANNELS{timeout}};

  always_comb begin
    for (int index = 0; index < NUM_CHANNELS; index++) begin
      logic [3:0] state;
      logic [3:0] start;
      logic [3:0] next;
      start = context_state[index];
      state = start;

      // CRC verdicts reach the error flag through bad_mark alone, which
      // keeps them out of this chain
      if (w3_select0[index])
        state = leave(state, data[0], w3_had_data[0], w3_closed[0], eop_format[0], 1'b0);

      if (w3_select1[index])
        state = leave(enter(state, w3_sop[1], 1'b0),
                      data[1], w3_had_data[1], w3_closed[1], eop_format[1], 1'b0);

      if (w3_select2[index])
        state = leave(enter(state, w3_sop[2], 1'b0),
                      data[2], w3_had_data[2], w3_closed[2], eop_format[2], 1'b0);

      if (w3_late[index] && state[OPEN])
        state[ERROR] = 1'b1;

      // Every packet open in a dropped beat has lost words
      if (w3_dropped) begin
        state[ABORT]   = state[ABORT] | start[OPEN]
                       | (w3_select1[index] & w3_sop[1]) | (w3_select2[index] & w3_sop[2]);
        state[OPEN]    = 1'b0;
        state[PENDING] = 1'b0;
      end

      if (w3_valid)
        next = state;
      else if (timeout_select[index])
        next = start & ~(4'b1 << OPEN);
      else
        next = start;

      next[ERROR]         = next[ERROR] | bad_mark[index];
      context_next[index] = next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      context_state <= {NUM_CHANNELS{RESET_STATE}};
    else
      context_state <= context_next;
  end

  // ==========================================================================
  // W4: segment fields
  // ==========================================================================

  // The segment fields read the three channels from the state flops and
  // repeat the loop's update for them, so they stay off the loop path.
  logic [2:0][3:0]              incoming;
  logic [2:1]                   marked;
  logic [2:0][3:0]              entered;
  logic [1:0][3:0]              finished;
  logic [2:0]                   deliver;
  logic [2:0]                   sop_out;
  logic [2:0]                   eop_out;
  logic [2:0][2:0]              empty_out;
  logic [2:0]                   error_out;
  logic [2:0]                   tail;
  logic [2:0]                   over;
  logic [2:0]                   framing;

  always_comb begin
    incoming[0] = pick_state(w3_select0, context_state);
    entered[0]  = incoming[0];
    finished[0] = leave(entered[0], data[0], w3_had_data[0], w3_closed[0], eop_format[0],
                        close_bad[0]);

    // Bad words earlier in the beat. Burst 2 of a channel that burst 1 has
    // just opened with SOP takes only those after burst 1's BCW.
    marked[1] = bad_before_open[1];
    marked[2] = w3_same[1] & w3_sop[1] ? bad_between : bad_before_open[2];

    incoming[1] = w3_same[0] ? finished[0] : pick_state(w3_select1, context_state);
    entered[1]  = enter(incoming[1] | (4'(marked[1]) << ERROR), w3_sop[1], open_bad[1]);
    finished[1] = leave(entered[1], data[1], w3_had_data[1], w3_closed[1], eop_format[1],
                        close_bad[1]);

    if (w3_same[1])
      incoming[2] = finished[1];
    else if (w3_same[2])
      incoming[2] = finished[0];
    else
      incoming[2] = pick_state(w3_select2, context_state);
    entered[2]  = enter(incoming[2] | (4'(marked[2]) << ERROR), w3_sop[2], open_bad[2]);

    for (int burst = 0; burst <= 2; burst++) begin
      logic [3:0]       state;
      logic [3:0]       format;
      logic [2:0]       empty;
      logic             eop_error;
      logic             reserved;
      state            = entered[burst];
      format           = w3_format[burst];
      empty            = empty_bytes(format);
      reserved         = ~format[3] & (format[2:1] != 2'b00);
      deliver[burst]   = w3_active[burst] & state[OPEN] & data[burst] & ~w3_dropped;
      sop_out[burst]   = deliver[burst] & state[PENDING];
      eop_out[burst]   = deliver[burst] & w3_closed[burst] & eop_format[burst];
      empty_out[burst] = eop_out[burst] ? empty : 3'd0;
      over[burst]      = eop_out[burst] & too_long[burst];
      eop_error        = state[ERROR] | close_bad[burst] | ~format[3] | over[burst];
      error_out[burst] = (sop_out[burst] & (state[ABORT] | state[ERROR]))
                       | (eop_out[burst] & eop_error);
      tail[burst]      = deliver[burst] & ~w3_closed[burst];
      framing[burst]   = w3_active[burst] & state[OPEN] & w3_closed[burst] & eop_format[burst]
                       & (reserved | ~w3_had_data[burst]) & ~w3_dropped;
    end

    // SOP on an open channel, or a continuation of a closed one
    for (int burst = 1; burst <= 2; burst++) begin
      logic [3:0] state;
      state          = incoming[burst];
      framing[burst] = framing[burst] | (w3_active[burst] & (w3_sop[burst] == state[OPEN]));
    end
  end

  // Lane-7 word of the tail segment, waiting for the next beat's word 0
  logic                         tail_state_error;

  always_comb begin
    tail_state_error = 1'b0;
    for (int burst = 0; burst <= 2; burst++) begin
      logic [3:0] state;
      state            = entered[burst];
      tail_state_error = tail_state_error | (state[ERROR] & tail[burst]);
    end
  end

  // ==========================================================================
  // W4 register
  // ==========================================================================

  always_ff @(posedge clk) begin
    segment_deliver <= deliver & {3{w3_valid}};
    segment_words   <= w3_words;
    segment_channel <= w3_channel;
    segment_lanes   <= w3_lanes;
    segment_sop     <= sop_out;
    segment_eop     <= eop_out;
    segment_empty   <= empty_out;
    segment_error   <= error_out;
    segment_tail    <= tail & {3{w3_valid}};
    tail_error      <= tail_state_error;
    tail_over       <= tail_too_long;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count_framing <= 1'b0;
      length_events <= '0;
    end else begin
      count_framing <= w3_valid & (w3_framing | (|framing));
      length_events <= over & {3{w3_valid}};
    end
  end

  // ==========================================================================
  // Next beat's word 0
  // ==========================================================================

  // The EOP of a dropped beat is lost with it, so it never ends the word
  always_comb begin
    next_eop   = w3_valid & ~w3_dropped & w3_closed[0] & (w3_words[0] == 4'd0) & eop_format[0];
    next_empty = empty_bytes(w3_format[0]);
    next_error = ~w3_format[0][3] | close_bad[0];
  end

endmodule
