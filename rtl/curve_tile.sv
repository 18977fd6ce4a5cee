// ============================================================================
// curve_tile.sv : two banks of one curve and its interpolator
// ============================================================================

module curve_tile #(
  parameter int KIND = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        early_rst_n,
  input  logic        scan_en,
  input  logic        pixel_valid,
  input  logic [15:0] position,
  input  logic        bank_swap,
  input  logic [7:0]  port_address,
  input  logic [31:0] port_write_data,
  input  logic        port_write,
  input  logic        port_read,
  output logic [15:0] value,
  output logic [31:0] port_read_data
);

  // KIND 0: qualifier curve, slope in units of two codes, saturated
  // KIND 1: rotation curve, wrapped modulo 2^16
  // KIND 2: gain curve, saturated
  localparam int SHIFT       = (KIND == 0) ? 7 : 8;
  localparam int SUM_WIDTH   = 18 + SHIFT;
  localparam int TOTAL_WIDTH = (KIND == 1) ? 16 : 18;

  // Valid bits of stages 5+D to 7+D
  logic valid_5;
  logic valid_6;
  logic valid_7;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_5 <= 1'b0;
      valid_6 <= 1'b0;
      valid_7 <= 1'b0;
    end else begin
      valid_5 <= pixel_valid;
      valid_6 <= valid_5;
      valid_7 <= valid_6;
    end
  end

  // --------------------------------------------------------------------------
  // Macros
  // --------------------------------------------------------------------------
  logic        live_0;
  logic        live_1;
  logic        enable_0;
  logic        enable_1;
  logic        write_0;
  logic        write_1;
  logic [7:0]  address_0;
  logic [7:0]  address_1;
  logic [31:0] read_data_0;
  logic [31:0] read_data_1;

  // Local copy of the table port's live bank
  logic live_bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live_bank <= 1'b0;
    end else if (bank_swap) begin
      live_bank <= ~live_bank;
    end
  end

  // Live and shadow bank
  assign live_0    = ~live_bank;
  assign live_1    = live_bank;
  // The early reset holds both macros idle while the clear reaches
  // live_bank and the table port's requests at different times.
  assign enable_0  = early_rst_n & (live_0 ? pixel_valid : port_read | port_write);
  assign enable_1  = early_rst_n & (live_1 ? pixel_valid : port_read | port_write);
  assign write_0   = early_rst_n & ~live_0 & port_write;
  assign write_1   = early_rst_n & ~live_1 & port_write;
  assign address_0 = live_0 ? position[15:8] : port_address;
  assign address_1 = live_1 ? position[15:8] : port_address;

  table_ram u_bank0 (
    .clk        (clk),
    .enable     (enable_0),
    .write      (write_0),
    .address    (address_0),
    .write_data (port_write_data),
    .read_data  (read_data_0)
  );

  table_ram u_bank1 (
    .clk        (clk),
    .enable     (enable_1),
    .write      (write_1),
    .address    (address_1),
    .write_data (port_write_data),
    .read_data  (read_data_1)
  );

  // --------------------------------------------------------------------------
  // Read-data registers
  // --------------------------------------------------------------------------
  logic read_0;
  logic read_1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_0 <= 1'b0;
      read_1 <= 1'b0;
    end else begin
      read_0 <= enable_0 & ~write_0;
      read_1 <= enable_1 & ~write_1;
    end
  end

  logic word_0_clock;
  logic word_1_clock;

  // Load each register only in the cycle after its own macro's read, so
  // that read-back works with the video stopped.
  clock_gate u_word0_gate (
    .clk       (clk),
    .enable    (read_0),
    .scan_en   (scan_en),
    .gated_clk (word_0_clock)
  );

  clock_gate u_word1_gate (
    .clk       (clk),
    .enable    (read_1),
    .scan_en   (scan_en),
    .gated_clk (word_1_clock)
  );

  logic [31:0] word_0;
  logic [31:0] word_1;

  // Keep these registers straight at A_DOUT with no logic in between,
  // because the macro's clock-to-output leaves about 0.6 ns.
  always_ff @(posedge word_0_clock) begin
    word_0 <= read_data_0;
  end

  always_ff @(posedge word_1_clock) begin
    word_1 <= read_data_1;
  end

  // No commit is applied from a read request until the table port has
  // captured this word, so the live bank holds meanwhile.
  assign port_read_data = live_bank ? word_0 : word_1;

  // --------------------------------------------------------------------------
  // Stages 5+D and 6+D: fraction and bank
  // --------------------------------------------------------------------------
  logic stage_5_clock;
  logic stage_6_clock;
  logic stage_7_clock;
  logic stage_8_clock;

  clock_gate u_stage_5_gate (
    .clk       (clk),
    .enable    (pixel_valid),
    .scan_en   (scan_en),
    .gated_clk (stage_5_clock)
  );

  clock_gate u_stage_6_gate (
    .clk       (clk),
    .enable    (valid_5),
    .scan_en   (scan_en),
    .gated_clk (stage_6_clock)
  );

  clock_gate u_stage_7_gate (
    .clk       (clk),
    .enable    (valid_6),
    .scan_en   (scan_en),
    .gated_clk (stage_7_clock)
  );

  clock_gate u_stage_8_gate (
    .clk       (clk),
    .enable    (valid_7),
    .scan_en   (scan_en),
    .gated_clk (stage_8_clock)
  );

  logic [7:0] fraction_5;
  logic       bank_5;
  logic       live_0_5;
  logic [7:0] fraction_6;
  logic       bank_6;
  logic [1:0] slope_live_0_6;

  always_ff @(posedge stage_5_clock) begin
    fraction_5 <= position[7:0];
    bank_5     <= live_bank;
    live_0_5   <= live_0;
  end

  // Keep two copies of the slope select, one from each stage 5 register, so
  // that each drives only 8 multiplexers ahead of the products. Copies with
  // the same input would be merged by synthesis.
  always_ff @(posedge stage_6_clock) begin
    fraction_6        <= fraction_5;
    bank_6            <= bank_5;
    slope_live_0_6[0] <= ~bank_5;
    slope_live_0_6[1] <= live_0_5;
  end

  // --------------------------------------------------------------------------
  // Stage 7+D: live word and slope products
  // --------------------------------------------------------------------------
  logic [15:0]      live_value;
  logic [15:0]      live_slope;
  logic [1:0][19:0] term;

  assign live_value       = bank_6 ? word_1[31:16] : word_0[31:16];
  assign live_slope[7:0]  = slope_live_0_6[0] ? word_0[7:0] : word_1[7:0];
  assign live_slope[15:8] = slope_live_0_6[1] ? word_0[15:8] : word_1[15:8];

  // Slope times fraction nibbles
  for (genvar i = 0; i < 2; i++) begin : gen_term
    assign term[i] = 20'($signed(live_slope)) * 20'($signed({1'b0, fraction_6[4*i+:4]}));
  end

  logic [15:0]      base_7;
  logic [1:0][19:0] term_7;

  always_ff @(posedge stage_7_clock) begin
    base_7 <= live_value;
    term_7 <= term;
  end

  // --------------------------------------------------------------------------
  // Stage 8+D: interpolated value
  // --------------------------------------------------------------------------
  logic [TOTAL_WIDTH-1:0] total;
  logic [15:0]            value_next;

  // Value plus slope term
  assign total = TOTAL_WIDTH'(((SUM_WIDTH'(base_7) << SHIFT) + (SUM_WIDTH'($signed(term_7[1])) << 4)
                               + SUM_WIDTH'($signed(term_7[0]))) >> SHIFT);

  if (KIND == 1) begin : gen_wrap
    assign value_next = total;
  end else begin : gen_saturate
    always_comb begin
      if (total[17]) begin
        value_next = 16'd0;
      end else if (total[16]) begin
        value_next = 16'hffff;
      end else begin
        value_next = total[15:0];
      end
    end
  end

  always_ff @(posedge stage_8_clock) begin
    value <= value_next;
  end

endmodule
