// ============================================================================
// ilkrx_regs.sv -- register bank and error counters
// ============================================================================

module ilkrx_regs
  import ilkrx_pkg::*;
#(
  parameter int NUM_CHANNELS = 48
) (
  input  logic                        clk,
  input  logic                        rst,

  // Access from the APB bridge, clk domain
  input  logic                        access_valid,
  input  logic                        access_write,
  input  logic [11:0]                 access_address,
  input  logic [31:0]                 access_wdata,
  output logic                        access_done,
  output logic [31:0]                 access_rdata,

  // Configuration
  output logic [LENGTH_BITS-1:0]      cfg_max_length,
  output logic [2:0]                  cfg_cal_groups,
  output logic                        cfg_cal_restart,
  output logic [7:0]                  cfg_xoff_high,
  output logic [7:0]                  cfg_xoff_low,
  output logic [15:0]                 cfg_hold_timeout,
  output logic [NUM_CHANNELS*8-1:0]   cal_entry,

  // Status and counter increments
  input  logic [7:0]                  occupancy,
  input  logic                        cal_in_step,
  input  logic                        link_xoff,
  input  logic [NUM_CHANNELS-1:0]     chan_xoff,
  input  logic [3:0]                  count_crc,
  input  logic                        count_framing,
  input  logic                        count_drop,
  input  logic [1:0]                  count_length,
  input  logic                        count_timeout,
  input  logic [3:0]                  count_channel,
  input  logic [1:0]                  count_packets
);

  // ==========================================================================
  // Address decode
  // ==========================================================================

  logic       register_read;
  logic       register_write;
  logic       aligned;
  logic       cal_select;
  logic [6:0] cal_index;

  assign register_read  = access_valid & ~access_write;
  assign register_write = access_valid & access_write;
  assign aligned        = access_address[1:0] == 2'b00;
  assign cal_select     = aligned & (access_address[11:9] == REG_CAL_BASE[11:9]) & (int'(access_address[8:2]) < NUM_CHANNELS);
  assign cal_index      = access_address[8:2];

  // ==========================================================================
  // Configuration registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_max_length   <= LENGTH_BITS'(9216);
      cfg_cal_groups   <= 3'd7;
      cfg_cal_restart  <= 1'b0;
      cfg_xoff_high    <= 8'h60;
      cfg_xoff_low     <= 8'h40;
      cfg_hold_timeout <= 16'd64;
    end else begin
      cfg_cal_restart <= register_write & (access_address == REG_CAL_GROUPS);

      if (register_write && (access_address == REG_MAX_LENGTH)) begin
        cfg_max_length <= access_wdata[LENGTH_BITS-1:0];
      end

      if (register_write && (access_address == REG_CAL_GROUPS)) begin
        cfg_cal_groups <= access_wdata[2:0];
      end

      if (register_write && (access_address == REG_WATERMARK)) begin
        cfg_xoff_high <= access_wdata[7:0];
        cfg_xoff_low  <= access_wdata[23:16];
      end

      if (register_write && (access_address == REG_HOLD_TIMEOUT)) begin
        cfg_hold_timeout <= access_wdata[15:0];
      end
    end
  end

  // Calendar entries, 8 bits a channel on cal_entry
  always_ff @(posedge clk) begin
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      if (rst) begin
        cal_entry[8*c +: 8] <= {1'b1, 7'(c)};
      end else if (register_write && cal_select && (cal_index == 7'(c))) begin
        cal_entry[8*c +: 8] <= {access_wdata[8], access_wdata[6:0]};
      end
    end
  end

  // ==========================================================================
  // Error counters
  // ==========================================================================

  logic [COUNTERS-1:0][31:0] counter;
  logic [COUNTERS-1:0][3:0]  increment;
  logic [COUNTERS-1:0]       count_clear;

  assign increment[0] = count_crc;
  assign increment[1] = {3'b000, count_framing};
  assign increment[2] = {3'b000, count_drop};
  assign increment[3] = {2'b00, count_length};
  assign increment[4] = {3'b000, count_timeout};
  assign increment[5] = count_channel;
  assign increment[6] = {2'b00, count_packets};

  assign count_clear = (register_write && (access_address == REG_COUNT_CLEAR)) ? access_wdata[COUNTERS-1:0] : '0;

  // A clear and an increment in one cycle leave the increment counted
  always_ff @(posedge clk) begin
    for (int i = 0; i < COUNTERS; i++) begin
      if (rst) begin
        counter[i] <= '0;
      end else begin
        counter[i] <= (count_clear[i] ? 32'd0 : counter[i]) + 32'(increment[i]);
      end
    end
  end

  // ==========================================================================
  // Buffer high-water mark
  // ==========================================================================

  // The highest occupancy since the end of the core reset or the last clear.
  // Bit 7 of a COUNT_CLEAR write clears it; as for the counters, the clear
  // acts first and the present occupancy is then taken.
  logic [7:0] buffer_peak;
  logic       peak_clear;

  assign peak_clear = register_write && (access_address == REG_COUNT_CLEAR) && access_wdata[7];

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_peak <= '0;
    end else if (peak_clear || (occupancy > buffer_peak)) begin
      buffer_peak <= occupancy;
    end
  end

  // ==========================================================================
  // Read
  // ==========================================================================

  localparam int XOFF_WORDS = 3;

  logic [XOFF_WORDS*32-1:0] xoff_padded;
  logic [31:0]              read_value;

  always_comb begin
    xoff_padded                   = '0;
    xoff_padded[NUM_CHANNELS-1:0] = chan_xoff;
  end

  // Read selects
  // The read is decoded in the cycle of the request and the data is taken a
  // cycle later, so that the address fanout and the data multiplexer have a
  // cycle each.
  localparam int CONFIG_WORDS = 7;

  logic                     read_pending;
  logic [CONFIG_WORDS-1:0]  read_config;
  logic [XOFF_WORDS-1:0]    read_xoff;
  logic [COUNTERS-1:0]      read_counter;
  logic [NUM_CHANNELS-1:0]  read_calendar;
  logic                     read_peak;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= register_read;
    end
  end

  always_ff @(posedge clk) begin
    read_config[0] <= access_address == REG_ID;
    read_config[1] <= access_address == REG_PARAMS;
    read_config[2] <= access_address == REG_MAX_LENGTH;
    read_config[3] <= access_address == REG_CAL_GROUPS;
    read_config[4] <= access_address == REG_WATERMARK;
    read_config[5] <= access_address == REG_HOLD_TIMEOUT;
    read_config[6] <= access_address == REG_STATUS;
    read_peak      <= access_address == REG_BUFFER_PEAK;
    for (int i = 0; i < XOFF_WORDS; i++) begin
      read_xoff[i] <= access_address == REG_FC_XOFF0 + 12'(4 * i);
    end
    for (int i = 0; i < COUNTERS; i++) begin
      read_counter[i] <= access_address == REG_COUNT_BASE + 12'(4 * i);
    end
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      read_calendar[c] <= cal_select && (cal_index == 7'(c));
    end
  end

  // Read data
  always_comb begin
    read_value = '0;

    if (read_config[0]) begin
      read_value = ID_VALUE;
    end

    if (read_config[1]) begin
      read_value[7:0] = 8'(NUM_CHANNELS);
    end

    if (read_config[2]) begin
      read_value[LENGTH_BITS-1:0] = cfg_max_length;
    end

    if (read_config[3]) begin
      read_value[2:0] = cfg_cal_groups;
    end

    if (read_config[4]) begin
      read_value[7:0]   = cfg_xoff_high;
      read_value[23:16] = cfg_xoff_low;
    end

    if (read_config[5]) begin
      read_value[15:0] = cfg_hold_timeout;
    end

    if (read_config[6]) begin
      read_value[7:0] = occupancy;
      read_value[8]   = link_xoff;
      read_value[9]   = cal_in_step;
    end

    for (int i = 0; i < XOFF_WORDS; i++) begin
      if (read_xoff[i]) begin
        read_value = xoff_padded[32*i +: 32];
      end
    end

    for (int i = 0; i < COUNTERS; i++) begin
      if (read_counter[i]) begin
        read_value = counter[i];
      end
    end

    for (int c = 0; c < NUM_CHANNELS; c++) begin
      if (read_calendar[c]) begin
        read_value[6:0] = cal_entry[8*c +: 7];
        read_value[8]   = cal_entry[8*c + 7];
      end
    end

    // BUFFER_PEAK, bits 7:0. The selects are one-hot, so the order of the
    // entries does not change the value read.
    if (read_peak) begin
      read_value[7:0] = buffer_peak;
    end
  end

  // Response one cycle after a write and two after a read, read data
  // sampled before this cycle's counter increments
  always_ff @(posedge clk) begin
    if (rst) begin
      access_done <= 1'b0;
    end else begin
      access_done <= register_write | read_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      access_rdata <= read_value;
    end
  end

endmodule
