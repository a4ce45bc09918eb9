// ============================================================================
// ilkrx_tb_model_pkg.sv -- reference model of the receive rules
// ============================================================================

package ilkrx_tb_model_pkg;

  import ilkrx_tb_pkg::*;

  localparam int BURST_NONE    = 0;
  localparam int BURST_OPEN    = 1;
  localparam int BURST_DISCARD = 2;

  typedef struct packed {
    logic [31:0]             cycle;
    logic [NUM_CHANNELS-1:0] value;
    logic [NUM_CHANNELS-1:0] known;
  } fc_point_t;

  class reference_model;

    // Register copies
    int           max_length;
    int           hold_timeout;
    int           cal_groups;
    logic [6:0]   cal_entry[NUM_CHANNELS];
    bit           cal_enable[NUM_CHANNELS];

    // Burst and CRC state
    logic [23:0]  crc;
    int           burst;
    int           burst_channel;
    bit           burst_has_data;
    bit           has_pending;
    bit           pending_held;
    expect_t      pending;

    // Channel context
    bit           in_packet[NUM_CHANNELS];
    bit           error[NUM_CHANNELS];
    bit           abort_pending[NUM_CHANNELS];
    bit           sop_abort[NUM_CHANNELS];
    int           words[NUM_CHANNELS];
    int           packet[NUM_CHANNELS];
    int           next_packet;
    bit           packet_error[int];

    // Beats
    int           beat_count;
    int           last_cycle;
    bit           last_exists;
    int           beat_cycle[int];
    bit           beat_followed[int];
    int           beat_delivered[int];
    int           free_entries;
    int           beats_stored;
    int           beats_dropped;

    // Results
    expect_t      expected[$];
    int unsigned  counters[COUNTERS];
    int           epoch;
    string        complaints[$];

    // Calendar
    bit           in_step;
    bit           pointer_known;
    int           group;
    bit           xoff[NUM_CHANNELS];
    bit           xoff_known[NUM_CHANNELS];
    fc_point_t    fc_history[$];

    function new();
      beat_count = 0;
      next_packet = 0;
      epoch = 0;
      beats_stored = 0;
      beats_dropped = 0;
      core_reset(0);
    endfunction

    // ------------------------------------------------------------------------
    // Core reset
    // ------------------------------------------------------------------------

    function void core_reset(int cycle);
      max_length = RESET_MAX_LENGTH;
      hold_timeout = RESET_HOLD_TIMEOUT;
      cal_groups = RESET_CAL_GROUPS;
      for (int c = 0; c < NUM_CHANNELS; c++) begin
        cal_entry[c] = 7'(c);
        cal_enable[c] = 1;
        if (in_packet[c])
          packet_error[packet[c]] = 1;
        in_packet[c] = 0;
        error[c] = 0;
        abort_pending[c] = 1;
        sop_abort[c] = 0;
        words[c] = 0;
        xoff[c] = 1;
        xoff_known[c] = 1;
      end
      crc = CRC_INIT;
      burst = BURST_NONE;
      burst_channel = 0;
      burst_has_data = 0;
      has_pending = 0;
      pending_held = 0;
      pending = '0;
      foreach (counters[i])
        counters[i] = 0;
      in_step = 0;
      pointer_known = 1;
      group = 0;
      free_entries = -1;
      last_exists = 0;
      last_cycle = cycle;
      epoch++;
      fc_history.delete();
      push_fc(cycle - FC_DELAY);
    endfunction

    // ------------------------------------------------------------------------
    // Register writes
    // ------------------------------------------------------------------------

    function void set_cal_groups(int value);
      cal_groups = value & 7;
      in_step = 0;
    endfunction

    // A channel enabled again reads unknown until its entry is next updated
    function void set_cal_entry(int channel, logic [31:0] value, int cycle);
      bit enable;
      enable = value[8];
      if (enable && !cal_enable[channel])
        xoff_known[channel] = 0;
      cal_entry[channel] = value[6:0];
      cal_enable[channel] = enable;
      push_fc(cycle - FC_DELAY);
    endfunction

    // ------------------------------------------------------------------------
    // Flow status
    // ------------------------------------------------------------------------

    function void fc_now(output logic [NUM_CHANNELS-1:0] value, output logic [NUM_CHANNELS-1:0] known);
      for (int c = 0; c < NUM_CHANNELS; c++) begin
        value[c] = cal_enable[c] ? xoff[c] : 1'b0;
        known[c] = cal_enable[c] ? xoff_known[c] : 1'b1;
      end
    endfunction

    function void push_fc(int cycle);
      fc_point_t point;
      point.cycle = cycle;
      fc_now(point.value, point.known);
      if (fc_history.size() > 0)
        if (fc_history[$].value == point.value && fc_history[$].known == point.known)
          return;
      fc_history.push_back(point);
    endfunction

    // Expected fc_chan_xoff in a cycle, FC_DELAY cycles after the beat
    function void fc_expected(int cycle, output logic [NUM_CHANNELS-1:0] value, output logic [NUM_CHANNELS-1:0] known);
      while (fc_history.size() > 1 && int'(fc_history[1].cycle) + FC_DELAY <= cycle)
        void'(fc_history.pop_front());
      if (fc_history.size() > 0 && int'(fc_history[0].cycle) + FC_DELAY <= cycle) begin
        value = fc_history[0].value;
        known = fc_history[0].known;
      end else begin
        value = '0;
        known = '0;
      end
    endfunction

    function int next_group(int current);
      return (current >= cal_groups) ? 0 : current + 1;
    endfunction

    function void apply_calendar(logic [15:0] bits);
      for (int c = 0; c < NUM_CHANNELS; c++) begin
        if (!cal_enable[c])
          continue;
        if (!pointer_known)
          xoff_known[c] = 0;
        else if (int'(cal_entry[c]) / 16 == group) begin
          xoff[c] = !bits[15 - int'(cal_entry[c]) % 16];
          xoff_known[c] = 1;
        end
      end
    endfunction

    // The group taken by an unknown control word is not defined, so the
    // model stops predicting until the next reset-calendar bit.
    function void calendar_word(bit unknown, bit good, bit reset_cal, logic [15:0] bits);
      if (unknown) begin
        if (in_step)
          pointer_known = 0;
        return;
      end
      if (!good) begin
        if (in_step)
          group = next_group(group);
        return;
      end
      if (reset_cal) begin
        in_step = 1;
        pointer_known = 1;
        group = 0;
        apply_calendar(bits);
        return;
      end
      if (!in_step)
        return;
      group = next_group(group);
      apply_calendar(bits);
    endfunction

    // ------------------------------------------------------------------------
    // Delivered words
    // ------------------------------------------------------------------------

    function void emit_pending();
      pending.first = beat_delivered[int'(pending.beat)] == 0;
      beat_delivered[int'(pending.beat)]++;
      pending.epoch = 16'(epoch);
      expected.push_back(pending);
      if (pending.eop)
        counters[COUNT_PACKETS]++;
      has_pending = 0;
      pending_held = 0;
    endfunction

    function void close_packet(int channel, logic [3:0] format, bit good, inout bit framing);
      int empty;
      int bytes;
      bit long_packet;
      empty = format[3] ? (8 - int'(format[2:0])) % 8 : 0;
      bytes = 8 * words[channel] - empty;
      if (bytes > LENGTH_CEILING)
        bytes = LENGTH_CEILING;
      long_packet = bytes > max_length;
      if (!format[3] && format != EOP_ERROR)
        framing = 1;
      if (long_packet)
        counters[COUNT_LENGTH]++;
      pending.eop = 1;
      pending.empty = 3'(empty);
      pending.error = error[channel] || !format[3] || !good || long_packet;
      packet_error[packet[channel]] = pending.error;
      emit_pending();
      in_packet[channel] = 0;
      error[channel] = 0;
    endfunction

    // Lane-7 word left waiting past HOLD_TIMEOUT
    function void timeout_hold();
      int channel;
      channel = pending.channel;
      pending.eop = 1;
      pending.empty = 0;
      pending.error = 1;
      pending.timeout = 1;
      packet_error[int'(pending.packet)] = 1;
      emit_pending();
      counters[COUNT_TIMEOUT]++;
      in_packet[channel] = 0;
      error[channel] = 0;
      if (burst == BURST_OPEN && burst_channel == channel)
        burst = BURST_DISCARD;
    endfunction

    // ------------------------------------------------------------------------
    // Words of a beat
    // ------------------------------------------------------------------------

    function void data_in(logic [63:0] word, int beat, int lane, bit dropped, inout bit framing);
      int channel;
      if (burst == BURST_NONE) begin
        framing = 1;
        return;
      end
      if (burst == BURST_DISCARD)
        return;
      burst_has_data = 1;
      if (dropped)
        return;
      channel = burst_channel;
      if (has_pending)
        emit_pending();
      pending = '0;
      pending.data = word;
      pending.channel = 8'(channel);
      pending.sop = words[channel] == 0;
      pending.aborting = pending.sop && sop_abort[channel];
      pending.sop_error = pending.sop && error[channel];
      pending.packet = packet[channel];
      pending.beat = beat;
      pending.lane = 3'(lane);
      has_pending = 1;
      words[channel]++;
    endfunction

    function void control_in(logic [63:0] word, bit dropped, inout int bcws, inout bit framing,
                             inout bit touched[NUM_CHANNELS]);
      logic [23:0] check;
      logic [3:0]  format;
      bit          unknown;
      bit          good;
      bit          is_bcw;
      int          channel;
      bit          sop;
      bit          aborting;

      // CRC of the words since the last control word
      check = ~crc24_word(crc, {word[63:24], 24'h0});
      crc = CRC_INIT;
      unknown = !word[CW_CONTROL];
      good = unknown || check == word[23:0];
      if (!good)
        counters[COUNT_CRC]++;
      if (unknown)
        framing = 1;
      format = unknown ? EOP_ERROR : word[60:57];
      is_bcw = !unknown && word[CW_TYPE];

      // Any field of a bad-CRC word may be wrong, so it marks every packet
      // open when it arrives, as well as the one it opens
      if (!good)
        foreach (in_packet[c])
          if (in_packet[c])
            error[c] = 1;

      // Close the open burst
      if (burst == BURST_OPEN) begin
        channel = burst_channel;
        if (format == EOP_NONE) begin
          if (has_pending)
            emit_pending();
        end else if (dropped) begin
          packet_error[packet[channel]] = 1;
          in_packet[channel] = 0;
        end else if (!burst_has_data) begin
          framing = 1;
          packet_error[packet[channel]] = 1;
          in_packet[channel] = 0;
          error[channel] = 0;
          abort_pending[channel] = 1;
        end else begin
          close_packet(channel, format, good, framing);
        end
      end
      burst = BURST_NONE;

      calendar_word(unknown, good, word[CW_RESET_CAL], word[55:40]);

      if (!is_bcw)
        return;

      // Open a burst
      channel = word[39:32];
      sop = word[CW_SOP];
      bcws++;
      if (bcws > 2) begin
        framing = 1;
        if (channel < NUM_CHANNELS && in_packet[channel])
          error[channel] = 1;
        burst = BURST_DISCARD;
      end else if (channel >= NUM_CHANNELS) begin
        counters[COUNT_CHANNEL]++;
        burst = BURST_DISCARD;
      end else if (sop) begin
        aborting = abort_pending[channel];
        if (in_packet[channel]) begin
          framing = 1;
          aborting = 1;
          packet_error[packet[channel]] = 1;
        end
        in_packet[channel] = 1;
        error[channel] = aborting || !good;
        abort_pending[channel] = 0;
        sop_abort[channel] = aborting;
        words[channel] = 0;
        packet[channel] = next_packet++;
        burst = BURST_OPEN;
        burst_channel = channel;
        burst_has_data = 0;
        if (dropped)
          touched[channel] = 1;
      end else if (in_packet[channel]) begin
        burst = BURST_OPEN;
        burst_channel = channel;
        burst_has_data = 0;
      end else begin
        framing = 1;
        burst = BURST_DISCARD;
      end
    endfunction

    // ------------------------------------------------------------------------
    // One clk cycle of the beat input
    // ------------------------------------------------------------------------

    function void beat_in(int cycle, logic [7:0] ctrl, logic [511:0] data);
      int beat;
      int idle;
      bit has_data;
      bit dropped;
      bit framing;
      int bcws;
      bit touched[NUM_CHANNELS];

      beat = beat_count++;
      beat_cycle[beat] = cycle;
      beat_followed[beat] = 0;
      beat_delivered[beat] = 0;
      idle = cycle - last_cycle - 1;
      if (last_exists && idle == 0)
        beat_followed[beat - 1] = 1;
      if (pending_held && idle >= hold_timeout - HOLD_MARGIN_EARLY)
        complaints.push_back($sformatf("beat %0d comes %0d idle cycles after a held word, too close to HOLD_TIMEOUT %0d",
                                       beat, idle, hold_timeout));
      last_cycle = cycle;
      last_exists = 1;
      pending_held = 0;

      // Buffer entry
      has_data = ctrl != 8'hFF;
      dropped = 0;
      if (has_data) begin
        if (free_entries == 0) begin
          dropped = 1;
          counters[COUNT_DROP]++;
          beats_dropped++;
        end else begin
          beats_stored++;
          if (free_entries > 0)
            free_entries--;
        end
      end
      foreach (touched[c])
        touched[c] = dropped && in_packet[c];
      if (dropped && has_pending)
        emit_pending();

      // Words in link order
      framing = 0;
      bcws = 0;
      for (int k = 0; k < LANES; k++) begin
        if (ctrl[k]) begin
          control_in(data[64*k +: 64], dropped, bcws, framing, touched);
        end else begin
          crc = crc24_word(crc, data[64*k +: 64]);
          data_in(data[64*k +: 64], beat, k, dropped, framing);
        end
      end

      // Channels that lost words
      if (dropped) begin
        for (int c = 0; c < NUM_CHANNELS; c++) begin
          if (!touched[c])
            continue;
          if (in_packet[c])
            packet_error[packet[c]] = 1;
          in_packet[c] = 0;
          error[c] = 0;
          abort_pending[c] = 1;
          if (burst == BURST_OPEN && burst_channel == c)
            burst = BURST_DISCARD;
        end
      end

      if (framing)
        counters[COUNT_FRAMING]++;
      pending_held = has_pending && int'(pending.beat) == beat && pending.lane == 3'd7;
      push_fc(cycle);
    endfunction

    function void idle_in(int cycle);
      if (pending_held && cycle - last_cycle >= hold_timeout + HOLD_MARGIN_LATE)
        timeout_hold();
    endfunction

    // ------------------------------------------------------------------------
    // Queries
    // ------------------------------------------------------------------------

    // A packet still open has not ended clean
    function bit packet_clean(int id);
      return packet_error.exists(id) && !packet_error[id];
    endfunction

    function bit settled();
      return !has_pending && burst != BURST_OPEN;
    endfunction

  endclass

endpackage
