// Kahoolawe-CDEQ top level.
// The window enters at the west edge and is fanned through the spine to eight tiles in four columns, and
// the lanes return through the spine to the east edge, ten registers in all. The coefficient SRAM, loader,
// command engine and BIST run on clk beside the north-east tile, and the register port on reg_clk.
module cdeq_top
  import cdeq_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             reg_clk,
  input  logic                             reg_rst_n,
  input  logic                             win_valid,
  input  logic [WINDOW*SAMPLE_WIDTH-1:0]   win_i,
  input  logic [WINDOW*SAMPLE_WIDTH-1:0]   win_q,
  output logic                             out_valid,
  output logic [LANES*OUT_WIDTH-1:0]       out_i,
  output logic [LANES*OUT_WIDTH-1:0]       out_q,
  input  logic                             reg_req,
  input  logic                             reg_write,
  input  logic [15:0]                      reg_addr,
  input  logic [31:0]                      reg_wdata,
  output logic                             reg_ack,
  output logic [31:0]                      reg_rdata,
  input  logic                             scan_en,
  input  logic                             test_mode,
  input  logic [SCAN_CHAINS-1:0]           scan_in,
  output logic [SCAN_CHAINS-1:0]           scan_out
);

  localparam int TILE_CHAINS = LANES * TILE_SCAN_CHAINS;
  localparam int COLUMN_WIDTH = COLUMN_SAMPLES * SAMPLE_WIDTH;
  localparam int TILE_WIDTH = TILE_SAMPLES * SAMPLE_WIDTH;
  localparam int COLUMN_LANES = LANES / COLUMNS;

  // Resets
  logic clk_rst_n;
  logic reg_clk_rst_n;

  cdeq_reset_sync #(
    .STAGES (3)
  ) u_clk_reset_sync (
    .clk          (clk),
    .reset_n      (rst_n),
    .test_mode    (test_mode),
    .sync_reset_n (clk_rst_n)
  );

  cdeq_reset_sync #(
    .STAGES (2)
  ) u_reg_reset_sync (
    .clk          (reg_clk),
    .reset_n      (reg_rst_n),
    .test_mode    (test_mode),
    .sync_reset_n (reg_clk_rst_n)
  );

  // Scan. The top's own chains are stitched after placement, and their inputs are read only then.
  logic [SCAN_CHAINS-TILE_CHAINS-1:0] top_scan_in_unused;

  assign top_scan_in_unused = scan_in[SCAN_CHAINS-1:TILE_CHAINS];
  assign scan_out[SCAN_CHAINS-1:TILE_CHAINS] = '0;

  // Window spine
  logic [COLUMNS-1:0]                   column_valid;
  logic [COLUMNS-1:0][COLUMN_WIDTH-1:0] column_i;
  logic [COLUMNS-1:0][COLUMN_WIDTH-1:0] column_q;

  cdeq_window_spine u_window_spine (
    .clk          (clk),
    .rst_n        (clk_rst_n),
    .scan_en      (scan_en),
    .win_valid    (win_valid),
    .win_i        (win_i),
    .win_q        (win_q),
    .column_valid (column_valid),
    .column_i     (column_i),
    .column_q     (column_q)
  );

  // Coefficient path
  logic                                  ram_enable;
  logic                                  ram_write;
  logic [BANK_ADDR_WIDTH-1:0]            ram_address;
  logic [BANK_WIDTH-1:0]                 ram_write_data;
  logic [BANK_WIDTH-1:0]                 ram_read_data;
  logic                                  load_start;
  logic                                  swap_start;
  logic                                  loader_read;
  logic [COLUMNS-1:0]                    coef_write;
  logic [COLUMNS-1:0][$clog2(BEATS)-1:0] coef_beat;
  logic [COLUMNS-1:0][BEAT_WIDTH-1:0]    coef_data;
  logic [COLUMNS-1:0]                    coef_swap;
  logic                                  beat_arrived;
  logic                                  swap_arrived;

  cdeq_coef_ram u_coef_ram (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_write_data),
    .read_data  (ram_read_data)
  );

  cdeq_coef_loader u_loader (
    .clk          (clk),
    .rst_n        (clk_rst_n),
    .scan_en      (scan_en),
    .load_start   (load_start),
    .swap_start   (swap_start),
    .ram_read     (loader_read),
    .ram_data     (ram_read_data),
    .coef_write   (coef_write),
    .coef_beat    (coef_beat),
    .coef_data    (coef_data),
    .coef_swap    (coef_swap),
    .beat_arrived (beat_arrived),
    .swap_arrived (swap_arrived)
  );

  // Tiles. Column c holds lane 2c in the north row and lane 2c+1 in the south row, which starts one sample
  // later. The south tile's valid equals the north one's and is not used.
  logic [LANES-1:0]                lane_valid;
  logic [LANES-1:0][OUT_WIDTH-1:0] lane_i;
  logic [LANES-1:0][OUT_WIDTH-1:0] lane_q;
  logic [COLUMNS-1:0]              north_valid;
  logic [COLUMNS-1:0]              south_valid_unused;

  for (genvar c = 0; c < COLUMNS; c++) begin : g_column_valid
    assign north_valid[c] = lane_valid[COLUMN_LANES*c];
    assign south_valid_unused[c] = lane_valid[COLUMN_LANES*c+1];
  end

  cdeq_tile u_tile0 (
    .clk        (clk),
    .rst_n      (clk_rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3:0]),
    .scan_out   (scan_out[3:0]),
    .in_valid   (column_valid[0]),
    .in_i       (column_i[0][TILE_WIDTH-1:0]),
    .in_q       (column_q[0][TILE_WIDTH-1:0]),
    .coef_write (coef_write[0]),
    .coef_beat  (coef_beat[0]),
    .coef_data  (coef_data[0]),
    .coef_swap  (coef_swap[0]),
    .out_valid  (lane_valid[0]),
    .out_i      (lane_i[0]),
    .out_q      (lane_q[0])
  );

  cdeq_tile u_tile1 (
    .clk        (clk),
    .rst_n      (clk_rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:4]),
    .scan_out   (scan_out[7:4]),
    .in_valid   (column_valid[0]),
    .in_i       (column_i[0][COLUMN_WIDTH-1:SAMPLE_WIDTH]),
    .in_q       (column_q[0][COLUMN_WIDTH-1:SAMPLE_WIDTH]),
    .coef_write (coef_write[0]),
    .coef_beat  (coef_beat[0]),
    .coef_data  (coef_data[0]),
    .coef_swap  (coef_swap[0]),
    .out_valid  (lane_valid[1]),
    .out_i      (lane_i[1]),
    .out_q      (lane_q[1])
  );

  cdeq_tile u_tile2 (
    .clk        (clk),
    .rst_n      (clk_rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in[11:8]),
    .scan_out   (scan_out[11:8]),
    .in_valid   (column_valid[1]),
    .in_i       (column_i[1][TILE_WIDTH-1:0]),
    .in_q       (column_q[1][TILE_WIDTH-1:0]),
    .coef_write (coef_write[1]),
    .coef_beat  (coef_beat[1]),
    .coef_data  (coef_data[1]),
    .coef_swap  (coef_swap[1]),
    .out_valid  (lane_valid[2]),
    .out_i      (lane_i[2]),
    .out_q      (lane_q[2])
  );

  cdeq_tile u_tile3 (
    .clk        (clk),
    .rst_n      (clk_rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15:12]),
    .scan_out   (scan_out[15:12]),
    .in_valid   (column_valid[1]),
    .in_i       (column_i[1][COLUMN_WIDTH-1:SAMPLE_WIDTH]),
    .in_q       (column_q[1][COLUMN_WIDTH-1:SAMPLE_WIDTH]),
    .coef_write (coef_write[1]),
    .coef_beat  (coef_beat[1]),
    .coef_data  (coef_data[1]),
    .coef_swap  (coef_swap[1]),
    .out_valid  (lane_valid[3]),
    .out_i      (lane_i[3]),
    .out_q      (lane_q[3])
  );

  cdeq_tile u_tile4 (
    .clk        (clk),
    .rst_n      (clk_rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in[19:16]),
    .scan_out   (scan_out[19:16]),
    .in_valid   (column_valid[2]),
    .in_i       (column_i[2][TILE_WIDTH-1:0]),
    .in_q       (column_q[2][TILE_WIDTH-1:0]),
    .coef_write (coef_write[2]),
    .coef_beat  (coef_beat[2]),
    .coef_data  (coef_data[2]),
    .coef_swap  (coef_swap[2]),
    .out_valid  (lane_valid[4]),
    .out_i      (lane_i[4]),
    .out_q      (lane_q[4])
  );

  cdeq_tile u_tile5 (
    .clk        (clk),
    .rst_n      (clk_rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in[23:20]),
    .scan_out   (scan_out[23:20]),
    .in_valid   (column_valid[2]),
    .in_i       (column_i[2][COLUMN_WIDTH-1:SAMPLE_WIDTH]),
    .in_q       (column_q[2][COLUMN_WIDTH-1:SAMPLE_WIDTH]),
    .coef_write (coef_write[2]),
    .coef_beat  (coef_beat[2]),
    .coef_data  (coef_data[2]),
    .coef_swap  (coef_swap[2]),
    .out_valid  (lane_valid[5]),
    .out_i      (lane_i[5]),
    .out_q      (lane_q[5])
  );

  cdeq_tile u_tile6 (
    .clk        (clk),
    .rst_n      (clk_rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in[27:24]),
    .scan_out   (scan_out[27:24]),
    .in_valid   (column_valid[3]),
    .in_i       (column_i[3][TILE_WIDTH-1:0]),
    .in_q       (column_q[3][TILE_WIDTH-1:0]),
    .coef_write (coef_write[3]),
    .coef_beat  (coef_beat[3]),
    .coef_data  (coef_data[3]),
    .coef_swap  (coef_swap[3]),
    .out_valid  (lane_valid[6]),
    .out_i      (lane_i[6]),
    .out_q      (lane_q[6])
  );

  cdeq_tile u_tile7 (
    .clk        (clk),
    .rst_n      (clk_rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in[31:28]),
    .scan_out   (scan_out[31:28]),
    .in_valid   (column_valid[3]),
    .in_i       (column_i[3][COLUMN_WIDTH-1:SAMPLE_WIDTH]),
    .in_q       (column_q[3][COLUMN_WIDTH-1:SAMPLE_WIDTH]),
    .coef_write (coef_write[3]),
    .coef_beat  (coef_beat[3]),
    .coef_data  (coef_data[3]),
    .coef_swap  (coef_swap[3]),
    .out_valid  (lane_valid[7]),
    .out_i      (lane_i[7]),
    .out_q      (lane_q[7])
  );

  // Output spine
  cdeq_out_spine u_out_spine (
    .clk        (clk),
    .rst_n      (clk_rst_n),
    .scan_en    (scan_en),
    .tile_valid (north_valid),
    .lane_i     (lane_i),
    .lane_q     (lane_q),
    .out_valid  (out_valid),
    .out_i      (out_i),
    .out_q      (out_q)
  );

  // Command engine and BIST
  logic                       request;
  logic [2:0]                 command_code;
  logic [BANK_ADDR_WIDTH-1:0] command_bank;
  logic [BANK_WIDTH-1:0]      stage_word;
  logic                       acknowledge;
  logic [BANK_ADDR_WIDTH-1:0] active_bank;
  logic [BANK_ADDR_WIDTH-1:0] shadow_bank;
  logic                       bist_start;
  logic                       bist_clear;
  logic                       bist_enable;
  logic                       bist_write;
  logic [BANK_ADDR_WIDTH-1:0] bist_address;
  logic [BANK_WIDTH-1:0]      bist_write_data;
  logic                       bist_finished;
  logic                       bist_done;
  logic                       bist_pass;
  logic [BANK_ADDR_WIDTH-1:0] fail_word;
  logic [2:0]                 fail_element;
  logic                       fail_background;
  logic                       fail_macro;

  cdeq_cmd_engine u_engine (
    .clk             (clk),
    .rst_n           (clk_rst_n),
    .scan_en         (scan_en),
    .request         (request),
    .command_code    (command_code),
    .command_bank    (command_bank),
    .stage_word      (stage_word),
    .acknowledge     (acknowledge),
    .active_bank     (active_bank),
    .shadow_bank     (shadow_bank),
    .ram_enable      (ram_enable),
    .ram_write       (ram_write),
    .ram_address     (ram_address),
    .ram_write_data  (ram_write_data),
    .load_start      (load_start),
    .swap_start      (swap_start),
    .loader_read     (loader_read),
    .beat_arrived    (beat_arrived),
    .swap_arrived    (swap_arrived),
    .bist_start      (bist_start),
    .bist_clear      (bist_clear),
    .bist_enable     (bist_enable),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_write_data (bist_write_data),
    .bist_finished   (bist_finished)
  );

  cdeq_bist u_bist (
    .clk             (clk),
    .rst_n           (clk_rst_n),
    .start           (bist_start),
    .clear           (bist_clear),
    .ram_enable      (bist_enable),
    .ram_write       (bist_write),
    .ram_address     (bist_address),
    .ram_write_data  (bist_write_data),
    .ram_read_data   (ram_read_data),
    .finished        (bist_finished),
    .done            (bist_done),
    .pass            (bist_pass),
    .fail_word       (fail_word),
    .fail_element    (fail_element),
    .fail_background (fail_background),
    .fail_macro      (fail_macro)
  );

  // Register port
  cdeq_reg_port u_reg_port (
    .reg_clk         (reg_clk),
    .reg_rst_n       (reg_clk_rst_n),
    .scan_en         (scan_en),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .request         (request),
    .command_code    (command_code),
    .command_bank    (command_bank),
    .stage_word      (stage_word),
    .acknowledge     (acknowledge),
    .clk_reset_n     (clk_rst_n),
    .bist_done       (bist_done),
    .bist_pass       (bist_pass),
    .active_bank     (active_bank),
    .shadow_bank     (shadow_bank),
    .fail_word       (fail_word),
    .fail_element    (fail_element),
    .fail_background (fail_background),
    .fail_macro      (fail_macro)
  );

endmodule
