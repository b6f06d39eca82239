// Command engine, the clk side of the register port's handshake.
// A command starts on the level "request high, acknowledge low, engine idle", when the engine captures the
// code, the bank and the staging word, which the register port holds still until the acknowledge. The
// engine owns the SRAM: it writes the staging word itself and lends the SRAM to the loader for LOAD and to
// the BIST. It raises the acknowledge once the command's effect is in place, in the SRAM or in the tiles,
// and lowers it when the request has fallen and the engine is idle.
module cdeq_cmd_engine
  import cdeq_pkg::BANK_WIDTH;
#(
  parameter int BANKS = cdeq_pkg::BANKS,
  parameter int MACROS = 1,
  localparam int BANK_ADDR_WIDTH = $clog2(BANKS)
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       request,
  input  logic [2:0]                 command_code,
  input  logic [BANK_ADDR_WIDTH-1:0] command_bank,
  input  logic [BANK_WIDTH-1:0]      stage_word,
  output logic                       acknowledge,
  output logic [BANK_ADDR_WIDTH-1:0] active_bank,
  output logic [BANK_ADDR_WIDTH-1:0] shadow_bank,
  output logic [MACROS-1:0]          ram_enable,
  output logic                       ram_write,
  output logic [BANK_ADDR_WIDTH-1:0] ram_address,
  output logic [BANK_WIDTH-1:0]      ram_write_data,
  output logic                       load_start,
  output logic                       swap_start,
  input  logic [MACROS-1:0]          loader_read,
  input  logic                       beat_arrived,
  input  logic                       swap_arrived,
  output logic                       bist_start,
  output logic                       bist_clear,
  input  logic                       bist_enable,
  input  logic                       bist_write,
  input  logic [BANK_ADDR_WIDTH-1:0] bist_address,
  input  logic [BANK_WIDTH-1:0]      bist_write_data,
  input  logic                       bist_finished
);

  localparam logic [2:0] CODE_WRITE = 3'd1;
  localparam logic [2:0] CODE_LOAD = 3'd2;
  localparam logic [2:0] CODE_SWAP = 3'd3;
  localparam logic [2:0] CODE_BIST = 3'd4;

  // Request synchronizer, three flops into clk, which rst_n leaves alone
  logic request_synced;

  cdeq_sync #(
    .STAGES (3)
  ) u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_synced)
  );

  // Start. The capture leaves rst_n out to keep the reset net off the capture gate. That is safe because it
  // only copies values that the register port holds still while the request is high.
  logic idle;
  logic capture;
  logic start;

  assign capture = request_synced && !acknowledge && idle;
  assign start = rst_n && capture;

  // Command capture
  logic [2:0]                 code;
  logic [BANK_ADDR_WIDTH-1:0] bank;
  logic [BANK_WIDTH-1:0]      word;
  logic                       capture_clk;

  always_ff @(posedge clk) begin
    if (capture) begin
      code <= command_code;
      bank <= command_bank;
    end
  end

  cdeq_clock_gate u_gate_capture (
    .clk       (clk),
    .enable    (capture),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    word <= stage_word;
  end

  // Running command. Any code but WRITE, LOAD, SWAP and BIST is the status refresh.
  logic first;
  logic run_write;
  logic run_load;
  logic run_swap;
  logic run_bist;
  logic run_refresh;
  logic finish;

  assign run_write = !idle && (code == CODE_WRITE);
  assign run_load = !idle && (code == CODE_LOAD);
  assign run_swap = !idle && (code == CODE_SWAP);
  assign run_bist = !idle && (code == CODE_BIST);
  assign run_refresh = !idle && !run_write && !run_load && !run_swap && !run_bist;

  assign load_start = first && run_load;
  assign swap_start = first && run_swap;
  assign bist_start = first && run_bist;

  assign finish = (first && (run_write || run_refresh))
                || (run_load && beat_arrived)
                || (run_swap && swap_arrived)
                || (run_bist && bist_finished);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b1;
      first <= 1'b0;
    end else begin
      first <= start;
      if (start) begin
        idle <= 1'b0;
      end else if (finish) begin
        idle <= 1'b1;
      end
    end
  end

  // Acknowledge. It is raised only while the request is still high, so that a command whose request
  // reg_rst_n withdrew answers the refresh that follows instead.
  always_ff @(posedge clk) begin
    if (finish) begin
      acknowledge <= request_synced;
    end else if (!request_synced && idle) begin
      acknowledge <= 1'b0;
    end
  end

  // Status word. The banks follow the strobes that reached the tiles, whatever the engine's state.
  always_ff @(posedge clk) begin
    if (swap_arrived) begin
      active_bank <= shadow_bank;
    end
    if (beat_arrived) begin
      shadow_bank <= bank;
    end
  end

  assign bist_clear = !rst_n && !request_synced;

  // SRAM. The BIST's own enable steers the address and data, which keeps the engine's decode off these pins.
  // A write and the BIST take every macro, a load's read only the one that holds its beat.
  assign ram_enable = {MACROS{(first && run_write) || bist_enable}} | loader_read;
  assign ram_write = (first && run_write) || bist_write;
  assign ram_address = bist_enable ? bist_address : bank;
  assign ram_write_data = bist_enable ? bist_write_data : word;

endmodule
