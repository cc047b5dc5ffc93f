// Two configuration banks, written a field at a time and read by the denoiser
module tile_config
  import vaasa_pkg::*;
(
  input  logic                  clk,
  input  logic                  scan_en,

  // field writes from the port registers
  input  logic                  write,
  input  logic                  write_bank,
  input  logic [5:0]            write_address,
  input  logic [31:0]           write_data,

  // denoiser reads
  input  logic                  read_bank,
  input  logic [4:0]            gain_index,
  output logic [GAIN_WIDTH-1:0] gain,
  output logic [31:0]           modulation,
  output logic [VAR_WIDTH-1:0]  sigma2,
  output logic [VAR_WIDTH-1:0]  initial_tau,
  output logic [TAG_WIDTH-1:0]  tag
);

  localparam int GAIN_ENTRIES = 32;

  logic [1:0][31:0]                              bank_modulation;
  logic [1:0][31:0]                              bank_variance;
  logic [1:0][TAG_WIDTH-1:0]                     bank_tag;
  logic [1:0][GAIN_ENTRIES-1:0][GAIN_WIDTH-1:0]  bank_gain;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic                 bank_hit;
    logic                 modulation_clk;
    logic                 variance_clk;
    logic                 tag_clk;
    logic [31:0]          modulation_value;
    logic [31:0]          variance_value;
    logic [TAG_WIDTH-1:0] tag_value;

    assign bank_hit = write && write_bank == 1'(b);

    clock_gate u_modulation_gate (
      .clk        (clk),
      .enable     (bank_hit && write_address == 6'd0),
      .test_enable(scan_en),
      .gated_clk  (modulation_clk)
    );

    clock_gate u_variance_gate (
      .clk        (clk),
      .enable     (bank_hit && write_address == 6'd1),
      .test_enable(scan_en),
      .gated_clk  (variance_clk)
    );

    clock_gate u_tag_gate (
      .clk        (clk),
      .enable     (bank_hit && write_address == 6'd2),
      .test_enable(scan_en),
      .gated_clk  (tag_clk)
    );

    always_ff @(posedge modulation_clk) begin
      modulation_value <= write_data;
    end

    always_ff @(posedge variance_clk) begin
      variance_value <= write_data;
    end

    always_ff @(posedge tag_clk) begin
      tag_value <= write_data[TAG_WIDTH-1:0];
    end

    assign bank_modulation[b] = modulation_value;
    assign bank_variance[b] = variance_value;
    assign bank_tag[b] = tag_value;

    // gain table at addresses 32 to 63
    for (genvar g = 0; g < GAIN_ENTRIES; g++) begin : g_gain
      logic                  gain_clk;
      logic [GAIN_WIDTH-1:0] gain_value;

      clock_gate u_gain_gate (
        .clk        (clk),
        .enable     (bank_hit && write_address == 6'(GAIN_ENTRIES + g)),
        .test_enable(scan_en),
        .gated_clk  (gain_clk)
      );

      always_ff @(posedge gain_clk) begin
        gain_value <= write_data[GAIN_WIDTH-1:0];
      end

      assign bank_gain[b][g] = gain_value;
    end
  end

  // reads
  assign gain = bank_gain[read_bank][gain_index];
  assign modulation = bank_modulation[read_bank];
  assign sigma2 = bank_variance[read_bank][15:0];
  assign initial_tau = bank_variance[read_bank][31:16];
  assign tag = bank_tag[read_bank];

endmodule
