// Coefficient loader.
// A load reads the engine's bank on four edges in a row and takes one 64-bit beat from each read, so the
// SRAM word is never held in registers. Where each macro holds one beat, each read enables that beat's macro
// alone. Beats and the swap strobe leave through the output register and one coefficient register per
// column, none of them reset, so that a beat or swap once sent always reaches the tiles. Copies of the last
// beat and of the swap strobe are delayed to the edge at which the tiles' shadow and active registers take
// them, for the engine's status word and acknowledge.
module cdeq_coef_loader
  import cdeq_pkg::*;
#(
  parameter int MACROS = 1
) (
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,
  input  logic                                   load_start,
  input  logic                                   swap_start,
  output logic [MACROS-1:0]                      ram_read,
  input  logic [BANK_WIDTH-1:0]                  ram_data,
  output logic [COLUMNS-1:0]                     coef_write,
  output logic [COLUMNS-1:0][$clog2(BEATS)-1:0]  coef_beat,
  output logic [COLUMNS-1:0][BEAT_WIDTH-1:0]     coef_data,
  output logic [COLUMNS-1:0]                     coef_swap,
  output logic                                   beat_arrived,
  output logic                                   swap_arrived
);

  localparam int BEAT_BITS = $clog2(BEATS);
  localparam logic [BEAT_BITS-1:0] LAST_BEAT = BEAT_BITS'(BEATS - 1);

  // Reads
  logic                 reading;
  logic [BEAT_BITS-1:0] read_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading <= 1'b0;
      read_beat <= '0;
    end else if (load_start) begin
      reading <= 1'b1;
      read_beat <= '0;
    end else if (reading) begin
      reading <= read_beat != LAST_BEAT;
      read_beat <= read_beat + 1'b1;
    end
  end

  // Read enables, one for each macro
  if (MACROS == 1) begin : g_word_read
    assign ram_read = reading;
  end else begin : g_beat_read
    for (genvar k = 0; k < MACROS; k++) begin : g_macro
      assign ram_read[k] = reading && (read_beat == BEAT_BITS'(k));
    end
  end

  // Beat in the SRAM's output
  logic                 word_valid;
  logic [BEAT_BITS-1:0] word_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= reading;
    end
  end

  always_ff @(posedge clk) begin
    word_beat <= read_beat;
  end

  // Output register
  logic                  out_write;
  logic [BEAT_BITS-1:0]  out_beat;
  logic [BEAT_WIDTH-1:0] out_data;
  logic                  out_swap;
  logic                  data_clk;

  always_ff @(posedge clk) begin
    out_write <= word_valid;
    out_beat <= word_beat;
    out_swap <= swap_start;
  end

  cdeq_clock_gate u_gate_data (
    .clk       (clk),
    .enable    (word_valid),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    out_data <= ram_data[word_beat*BEAT_WIDTH +: BEAT_WIDTH];
  end

  // Column coefficient registers
  always_ff @(posedge clk) begin
    for (int c = 0; c < COLUMNS; c++) begin
      coef_write[c] <= out_write;
      coef_beat[c] <= out_beat;
      coef_data[c] <= out_data;
      coef_swap[c] <= out_swap;
    end
  end

  // Arrival copies, one register for the column register and one for the tile's input register
  logic [1:0] last_delay;
  logic [1:0] swap_delay;

  always_ff @(posedge clk) begin
    last_delay <= {last_delay[0], out_write && (out_beat == LAST_BEAT)};
    swap_delay <= {swap_delay[0], out_swap};
  end

  assign beat_arrived = last_delay[1];
  assign swap_arrived = swap_delay[1];

endmodule
