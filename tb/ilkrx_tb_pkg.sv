// ============================================================================
// ilkrx_tb_pkg.sv -- bench types, CRC-24 and link source
// ============================================================================

package ilkrx_tb_pkg;

  // ==========================================================================
  // Sizes and limits
  // ==========================================================================

  localparam int NUM_CHANNELS = 48;
  localparam int LANES          = 8;
  localparam int ENTRIES        = 128;
  localparam int CAL_ENTRIES    = 128;
  localparam int LATENCY_AIM    = 10;
  localparam int LATENCY_LIMIT  = 14;
  localparam int FC_DELAY       = 6;
  localparam int LENGTH_CEILING = 16383;

  // A gap this close to HOLD_TIMEOUT has no single expected outcome
  localparam int HOLD_MARGIN_EARLY = 3;
  localparam int HOLD_MARGIN_LATE  = 12;

  // ==========================================================================
  // Control word fields
  // ==========================================================================

  localparam int          CW_CONTROL   = 63;
  localparam int          CW_TYPE      = 62;
  localparam int          CW_SOP       = 61;
  localparam int          CW_RESET_CAL = 56;
  localparam logic [23:0] CRC_POLY     = 24'h328B63;
  localparam logic [23:0] CRC_INIT     = 24'hFFFFFF;

  localparam logic [3:0]  EOP_NONE     = 4'b0000;
  localparam logic [3:0]  EOP_ERROR    = 4'b0001;

  // ==========================================================================
  // Registers
  // ==========================================================================

  localparam logic [11:0] REG_ID           = 12'h000;
  localparam logic [11:0] REG_PARAMS       = 12'h004;
  localparam logic [11:0] REG_MAX_LENGTH   = 12'h008;
  localparam logic [11:0] REG_CAL_GROUPS   = 12'h00C;
  localparam logic [11:0] REG_WATERMARK    = 12'h010;
  localparam logic [11:0] REG_HOLD_TIMEOUT = 12'h014;
  localparam logic [11:0] REG_STATUS       = 12'h018;
  localparam logic [11:0] REG_COUNT_CLEAR  = 12'h01C;
  localparam logic [11:0] REG_FC_XOFF0     = 12'h020;
  localparam logic [11:0] REG_FC_XOFF1     = 12'h024;
  localparam logic [11:0] REG_FC_XOFF2     = 12'h028;
  localparam logic [11:0] REG_BUFFER_PEAK  = 12'h02C;
  localparam logic [11:0] REG_COUNT_BASE   = 12'h040;
  localparam logic [11:0] REG_CAL_BASE     = 12'h200;

  localparam logic [31:0] ID_VALUE            = 32'h494C4B52;
  localparam int          RESET_MAX_LENGTH    = 9216;
  localparam int          RESET_CAL_GROUPS    = 7;
  localparam logic [31:0] RESET_WATERMARK     = 32'h0040_0060;
  localparam int          RESET_HOLD_TIMEOUT  = 64;

  localparam int COUNT_CRC     = 0;
  localparam int COUNT_FRAMING = 1;
  localparam int COUNT_DROP    = 2;
  localparam int COUNT_LENGTH  = 3;
  localparam int COUNT_TIMEOUT = 4;
  localparam int COUNT_CHANNEL = 5;
  localparam int COUNT_PACKETS = 6;
  localparam int COUNTERS      = 7;

  // ==========================================================================
  // Types
  // ==========================================================================

  typedef struct packed {
    logic         valid;
    logic [7:0]   ctrl;
    logic [511:0] data;
  } beat_t;

  // One data word as the reference expects it on the segment bus
  typedef struct packed {
    logic [63:0] data;
    logic [7:0]  channel;
    logic        sop;
    logic        eop;
    logic [2:0]  empty;
    logic        aborting;
    logic        sop_error;
    logic        error;
    logic        timeout;
    logic [31:0] packet;
    logic [31:0] beat;
    logic [2:0]  lane;
    logic        first;
    logic [15:0] epoch;
  } expect_t;

  // One data word as seen on the segment bus
  typedef struct packed {
    logic [63:0] data;
    logic [7:0]  channel;
    logic        sop;
    logic        eop;
    logic [2:0]  empty;
    logic        segment_error;
    logic        segment_sop;
    logic        segment_eop;
    logic        segment_first;
    logic        segment_last;
    logic        output_first;
    logic [3:0]  output_words;
    logic [31:0] cycle;
  } actual_t;

  // ==========================================================================
  // CRC-24
  // ==========================================================================

  function automatic logic [23:0] crc24_word(logic [23:0] crc, logic [63:0] word);
    logic feedback;
    for (int i = 63; i >= 0; i--) begin
      feedback = crc[23] ^ word[i];
      crc = {crc[22:0], 1'b0};
      if (feedback)
        crc = crc ^ CRC_POLY;
    end
    return crc;
  endfunction

  function automatic logic [23:0] crc24_bytes(string text);
    logic [23:0] crc;
    logic        feedback;
    crc = CRC_INIT;
    for (int k = 0; k < text.len(); k++) begin
      for (int i = 7; i >= 0; i--) begin
        feedback = crc[23] ^ text[k][i];
        crc = {crc[22:0], 1'b0};
        if (feedback)
          crc = crc ^ CRC_POLY;
      end
    end
    return ~crc;
  endfunction

  // EOP format that closes a packet whose last word has empty bytes
  function automatic logic [3:0] eop_format(int empty);
    logic [2:0] valid_bytes;
    valid_bytes = 3'(8 - empty);
    return {1'b1, valid_bytes};
  endfunction

  function automatic logic [63:0] random_word();
    return {$urandom(), $urandom()};
  endfunction

  // ==========================================================================
  // Link source: beats as the far end would send them
  // ==========================================================================

  class link_source;

    beat_t        beats[$];
    int           beats_made;

    // Beat under construction
    logic [63:0]  words[LANES];
    logic [7:0]   flags;
    int           fill;
    logic [23:0]  crc;
    int           since_bcw;

    // Far-end calendar
    logic [15:0]  calendar[8];
    int           cal_group;
    int           cal_groups;
    bit           send_reset_cal;
    int           flip_percent;

    // Packet traffic
    int           packet_left[NUM_CHANNELS];
    int           packet_empty[NUM_CHANNELS];
    int           channel_list[$];
    int           burst_channel;
    int           burst_left;
    logic [3:0]   close_format;
    int           min_packet;
    int           max_packet;
    int           min_burst;
    int           max_burst;
    int           idle_percent;
    int           long_percent;
    bit           hold_off;
    bit           stop_new;
    int           error_percent;
    bit           spoil_next;
    int           errors_injected;

    function new();
      cal_group = 0;
      cal_groups = 8;
      send_reset_cal = 1;
      flip_percent = 0;
      foreach (calendar[g])
        calendar[g] = 16'hFFFF;
      min_packet = 4;
      max_packet = 24;
      min_burst = 4;
      max_burst = 8;
      idle_percent = 0;
      long_percent = 0;
      error_percent = 0;
      errors_injected = 0;
      beats_made = 0;
      reset_link();
    endfunction

    // Restart after a core reset. The far-end calendar keeps its place.
    function void reset_link();
      beats.delete();
      fill = 0;
      flags = '0;
      foreach (words[k])
        words[k] = '0;
      crc = CRC_INIT;
      since_bcw = 8;
      burst_channel = -1;
      burst_left = 0;
      close_format = EOP_NONE;
      hold_off = 0;
      stop_new = 0;
      spoil_next = 0;
      foreach (packet_left[c]) begin
        packet_left[c] = 0;
        packet_empty[c] = 0;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Words and beats
    // ------------------------------------------------------------------------

    function void put(logic [63:0] word, bit control);
      words[fill] = word;
      flags[fill] = control;
      fill++;
      since_bcw++;
      if (fill == LANES) begin
        beat_t beat;
        beat.valid = 1;
        beat.ctrl = flags;
        for (int k = 0; k < LANES; k++)
          beat.data[64*k +: 64] = words[k];
        beats.push_back(beat);
        beats_made++;
        fill = 0;
      end
    endfunction

    function void data_word(logic [63:0] word);
      crc = crc24_word(crc, word);
      put(word, 0);
    endfunction

    function void random_data(int count);
      repeat (count)
        data_word(random_word());
    endfunction

    // Control word with its CRC field filled in, or spoiled when bad is set.
    // Bits set in flipped are inverted on the link after the CRC is taken.
    function void control_word(logic [63:0] word, bit bad, logic [63:0] flipped = '0);
      logic [23:0] check;
      word[23:0] = '0;
      check = ~crc24_word(crc, word);
      bad = bad || spoil_next;
      spoil_next = 0;
      if (bad)
        check = check ^ 24'h5A_0001;
      word[23:0] = check;
      crc = CRC_INIT;
      put(word ^ flipped, 1);
    endfunction

    function void next_calendar(output logic reset_cal, output logic [15:0] bits);
      if (flip_percent > 0 && $urandom_range(99) < flip_percent) begin
        int position;
        position = $urandom_range(15);
        calendar[cal_group][position] = !calendar[cal_group][position];
      end
      bits = calendar[cal_group];
      reset_cal = send_reset_cal && cal_group == 0;
      cal_group = (cal_group + 1 >= cal_groups) ? 0 : cal_group + 1;
    endfunction

    function void bcw(int channel, bit sop, logic [3:0] format, bit bad = 0, logic [63:0] flipped = '0);
      logic [63:0] word;
      logic        reset_cal;
      logic [15:0] bits;
      next_calendar(reset_cal, bits);
      word = {1'b1, 1'b1, sop, format, reset_cal, bits, 8'(channel), 8'h00, 24'h0};
      control_word(word, bad, flipped);
      since_bcw = 0;
    endfunction

    function void icw(logic [3:0] format, bit bad = 0);
      logic [63:0] word;
      logic        reset_cal;
      logic [15:0] bits;
      next_calendar(reset_cal, bits);
      word = {1'b1, 1'b0, 1'b0, format, reset_cal, bits, 8'h00, 8'h00, 24'h0};
      control_word(word, bad);
    endfunction

    // Word with pcs_ctrl high and bit 63 low, CRC field correct
    function void unknown_control(logic [62:0] body);
      control_word({1'b0, body}, 0);
    endfunction

    function logic [3:0] take_close();
      logic [3:0] format;
      format = close_format;
      close_format = EOP_NONE;
      return format;
    endfunction

    // Complete the beat with idle control words
    function void pad();
      while (fill != 0)
        icw(take_close());
    endfunction

    function void idle_beats(int count);
      pad();
      repeat (LANES * count)
        icw(take_close());
    endfunction

    function void gap(int cycles);
      beat_t beat;
      pad();
      beat.valid = 0;
      beat.ctrl = '0;
      beat.data = '0;
      repeat (cycles)
        beats.push_back(beat);
    endfunction

    // ------------------------------------------------------------------------
    // Packet traffic
    // ------------------------------------------------------------------------

    function int packet_words();
      if (long_percent > 0 && $urandom_range(99) < long_percent)
        return $urandom_range(120, 190);
      return $urandom_range(max_packet, min_packet);
    endfunction

    function bit packets_open();
      foreach (packet_left[c])
        if (packet_left[c] != 0)
          return 1;
      return 0;
    endfunction

    function bit traffic_done();
      return stop_new && !packets_open() && burst_left == 0 && close_format == EOP_NONE;
    endfunction

    function int choose_channel();
      int open[$];
      if (stop_new) begin
        foreach (packet_left[c])
          if (packet_left[c] != 0)
            open.push_back(c);
        return open.size() == 0 ? -1 : open[$urandom_range(open.size() - 1)];
      end
      return channel_list[$urandom_range(channel_list.size() - 1)];
    endfunction

    function int pick_channel(bit open);
      int found[$];
      foreach (channel_list[i])
        if ((packet_left[channel_list[i]] != 0) == open)
          found.push_back(channel_list[i]);
      return found.size() == 0 ? -1 : found[$urandom_range(found.size() - 1)];
    endfunction

    // One error of the datasheet in place of an ordinary control word slot.
    // Returns 1 when the slot has been used.
    function bit inject_error(output int forced_channel);
      int channel;
      forced_channel = -1;
      errors_injected++;
      case ($urandom_range(8))
        0: spoil_next = 1;
        1: if (close_format[3])
             close_format = EOP_ERROR;
        2: if (close_format[3])
             close_format = 4'($urandom_range(7, 2));
        3: begin
          bcw($urandom_range(255, NUM_CHANNELS), 1, take_close());
          random_data(4);
          return 1;
        end
        4: forced_channel = pick_channel(1);
        5: begin
          channel = pick_channel(0);
          if (channel >= 0) begin
            bcw(channel, 0, take_close());
            random_data(4);
            return 1;
          end
        end
        6: begin
          icw(take_close());
          random_data($urandom_range(3, 1));
          return 1;
        end
        7: begin
          unknown_control({$urandom(), $urandom()});
          close_format = EOP_NONE;
          return 1;
        end
        default: begin
          channel = pick_channel(1);
          if (channel >= 0) begin
            bcw(channel, 0, take_close());
            icw(eop_format(0));
            packet_left[channel] = 0;
            return 1;
          end
        end
      endcase
      return 0;
    endfunction

    // One word slot of packet traffic
    function void traffic_word();
      int channel;
      int length;
      int forced;
      bit sop;

      // Data of the open burst
      if (burst_left > 0) begin
        data_word(random_word());
        burst_left--;
        packet_left[burst_channel]--;
        if (burst_left == 0) begin
          if (packet_left[burst_channel] == 0)
            close_format = eop_format(packet_empty[burst_channel]);
          else
            close_format = EOP_NONE;
          burst_channel = -1;
        end
        return;
      end

      // Idle word while bursts must stay apart, while held off or by choice
      if (since_bcw < 4 || hold_off || (idle_percent > 0 && $urandom_range(99) < idle_percent)) begin
        icw(take_close());
        return;
      end
      forced = -1;
      if (error_percent > 0 && !stop_new && $urandom_range(99) < error_percent)
        if (inject_error(forced))
          return;
      channel = forced >= 0 ? forced : choose_channel();
      if (channel < 0) begin
        icw(take_close());
        return;
      end

      // New packet, also over an open one when forced
      sop = 0;
      if (packet_left[channel] == 0 || forced >= 0) begin
        sop = 1;
        packet_left[channel] = packet_words();
        packet_empty[channel] = (packet_left[channel] == 4) ? 0 : $urandom_range(7);
      end

      // Burst length, leaving at least 32 bytes for the last burst
      length = packet_left[channel];
      if (length > max_burst) begin
        int floor;
        floor = packet_empty[channel] != 0 ? 5 : 4;
        length = $urandom_range(max_burst, min_burst);
        if (packet_left[channel] - length < floor)
          length = packet_left[channel] - floor;
        if (length < 4)
          length = packet_left[channel];
      end
      bcw(channel, sop, take_close());
      burst_channel = channel;
      burst_left = length;
    endfunction

    function void traffic_until(int beats_wanted);
      while (beats.size() < beats_wanted)
        traffic_word();
    endfunction

  endclass

endpackage
