// Woodchuck core without pads
//
// The pixel port writes packet words into the pixel FIFO on pix_clk. In the core
// domain the parser frames packets, the distributor issues each row's pixels to
// every lane, and the packer gathers the lanes' drop codes into 16-bit words for the
// drop FIFO, which the head port empties on head_clk. Test mode moves the pixel and
// head trees onto core_clk and bypasses the reset synchronizers.

module wc_core #(
  parameter int LANES = 4
) (
  input  logic        core_clk,
  input  logic        pix_clk,
  input  logic        head_clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        pix_valid,
  input  logic [31:0] pix_d,
  input  logic        head_ready,
  output logic        host_pause,
  output logic        host_error,
  output logic        drop_clk,
  output logic        drop_valid,
  output logic [15:0] drop_d
);

  logic pix_clock;
  logic head_clock;
  logic pix_rst_n;
  logic core_rst_n;
  logic head_rst_n;

  // Clock tree roots
  wc_clock_mux u_clock_mux_pix (
    .clk_func (pix_clk),
    .clk_test (core_clk),
    .select   (test_mode),
    .clk_out  (pix_clock)
  );

  wc_clock_mux u_clock_mux_head (
    .clk_func (head_clk),
    .clk_test (core_clk),
    .select   (test_mode),
    .clk_out  (head_clock)
  );

  // Scan enable
  // scan_en may sit at any level while test_mode is 0, so the clock gates and
  // scan flops take it only through test_mode.
  logic scan_enable;

  wc_scan_enable u_scan_enable (
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .enable    (scan_enable)
  );

  // Reset synchronizers
  wc_reset_sync u_reset_pix (
    .clk       (pix_clock),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_out (pix_rst_n)
  );

  wc_reset_sync u_reset_core (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  wc_reset_sync u_reset_head (
    .clk       (head_clock),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_out (head_rst_n)
  );

  // Pixel side
  logic        core_error;
  logic        pix_fifo_write;
  logic [31:0] pix_fifo_write_data;
  logic        pix_fifo_full;
  logic [5:0]  pix_fifo_count;
  logic        pix_fifo_read;
  logic [31:0] pix_fifo_read_data;
  logic        pix_fifo_empty;

  wc_pix_port u_pix_port (
    .clk        (pix_clock),
    .rst_n      (pix_rst_n),
    .core_rst_n (core_rst_n),
    .core_error (core_error),
    .pix_valid  (pix_valid),
    .pix_d      (pix_d),
    .fifo_full  (pix_fifo_full),
    .fifo_count (pix_fifo_count),
    .fifo_write (pix_fifo_write),
    .fifo_data  (pix_fifo_write_data),
    .host_pause (host_pause),
    .host_error (host_error)
  );

  wc_async_fifo #(
    .WIDTH (32),
    .DEPTH (32)
  ) u_pix_fifo (
    .scan_en          (scan_enable),
    .write_clk        (pix_clock),
    .write_rst_n      (pix_rst_n),
    .write_enable     (pix_fifo_write),
    .write_data       (pix_fifo_write_data),
    .write_full       (pix_fifo_full),
    .write_count      (pix_fifo_count),
    .write_read_count (),
    .read_clk         (core_clk),
    .read_rst_n       (core_rst_n),
    .read_enable      (pix_fifo_read),
    .read_data        (pix_fifo_read_data),
    .read_empty       (pix_fifo_empty)
  );

  // Parser and distributor
  logic                   word_valid;
  logic [31:0]            word_data;
  logic                   pixel_take;
  logic                   lanes_idle;
  logic                   row_request;
  logic                   row_dir;
  logic                   row_first;
  logic                   row_done;
  logic                   config_event;
  logic [1:0]             media;
  logic [11:0]            width;
  logic [LANES-1:0]       table_write;
  logic [LANES-1:0][7:0]  table_index;
  logic [LANES-1:0][63:0] table_data;
  logic [4:0]             drop_read_count;

  wc_parser #(
    .LANES (LANES)
  ) u_parser (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_enable),
    .fifo_empty   (pix_fifo_empty),
    .fifo_data    (pix_fifo_read_data),
    .fifo_read    (pix_fifo_read),
    .word_valid   (word_valid),
    .word_data    (word_data),
    .pixel_take   (pixel_take),
    .lanes_idle   (lanes_idle),
    .row_request  (row_request),
    .row_dir      (row_dir),
    .row_first    (row_first),
    .row_done     (row_done),
    .config_event (config_event),
    .media        (media),
    .width        (width),
    .error        (core_error),
    .table_write  (table_write),
    .table_index  (table_index),
    .table_data   (table_data)
  );

  logic [LANES-1:0]       issue_valid;
  logic [LANES-1:0][7:0]  issue_value;
  logic [LANES-1:0][11:0] issue_x;
  logic [LANES-1:0][8:0]  issue_e_word;
  logic [LANES-1:0][2:0]  issue_e_slot;
  logic [LANES-1:0]       issue_dir;
  logic [LANES-1:0]       issue_first_row;
  logic [LANES-1:0]       issue_row_start;
  logic [LANES-1:0]       issue_row_end;
  logic [LANES-1:0]       row_begin;
  logic [LANES-1:0]       lane_idle;

  wc_distributor #(
    .LANES (LANES)
  ) u_distributor (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .word_valid      (word_valid),
    .word_data       (word_data),
    .pixel_take      (pixel_take),
    .row_request     (row_request),
    .row_dir         (row_dir),
    .row_first       (row_first),
    .row_done        (row_done),
    .config_event    (config_event),
    .lanes_idle      (lanes_idle),
    .width           (width),
    .lane_idle       (lane_idle),
    .drop_read_count (drop_read_count),
    .issue_valid     (issue_valid),
    .issue_value     (issue_value),
    .issue_x         (issue_x),
    .issue_e_word    (issue_e_word),
    .issue_e_slot    (issue_e_slot),
    .issue_dir       (issue_dir),
    .issue_first_row (issue_first_row),
    .issue_row_start (issue_row_start),
    .issue_row_end   (issue_row_end),
    .row_begin       (row_begin)
  );

  // Lanes
  logic [LANES-1:0]      code_valid;
  logic [LANES-1:0][1:0] code;
  logic [LANES-1:0]      code_row_end;

  wc_lane u_lane0 (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_enable),
    .issue_valid     (issue_valid[0]),
    .issue_value     (issue_value[0]),
    .issue_x         (issue_x[0]),
    .issue_e_word    (issue_e_word[0]),
    .issue_e_slot    (issue_e_slot[0]),
    .issue_dir       (issue_dir[0]),
    .issue_first_row (issue_first_row[0]),
    .issue_row_start (issue_row_start[0]),
    .issue_row_end   (issue_row_end[0]),
    .row_begin       (row_begin[0]),
    .media           (media),
    .table_write     (table_write[0]),
    .table_index     (table_index[0]),
    .table_data      (table_data[0]),
    .code_valid      (code_valid[0]),
    .code            (code[0]),
    .code_row_end    (code_row_end[0]),
    .idle            (lane_idle[0])
  );

  wc_lane u_lane1 (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_enable),
    .issue_valid     (issue_valid[1]),
    .issue_value     (issue_value[1]),
    .issue_x         (issue_x[1]),
    .issue_e_word    (issue_e_word[1]),
    .issue_e_slot    (issue_e_slot[1]),
    .issue_dir       (issue_dir[1]),
    .issue_first_row (issue_first_row[1]),
    .issue_row_start (issue_row_start[1]),
    .issue_row_end   (issue_row_end[1]),
    .row_begin       (row_begin[1]),
    .media           (media),
    .table_write     (table_write[1]),
    .table_index     (table_index[1]),
    .table_data      (table_data[1]),
    .code_valid      (code_valid[1]),
    .code            (code[1]),
    .code_row_end    (code_row_end[1]),
    .idle            (lane_idle[1])
  );

  if (LANES > 2) begin : g_lane2
    wc_lane u_lane2 (
      .clk             (core_clk),
      .rst_n           (core_rst_n),
      .scan_en         (scan_enable),
      .issue_valid     (issue_valid[2]),
      .issue_value     (issue_value[2]),
      .issue_x         (issue_x[2]),
      .issue_e_word    (issue_e_word[2]),
      .issue_e_slot    (issue_e_slot[2]),
      .issue_dir       (issue_dir[2]),
      .issue_first_row (issue_first_row[2]),
      .issue_row_start (issue_row_start[2]),
      .issue_row_end   (issue_row_end[2]),
      .row_begin       (row_begin[2]),
      .media           (media),
      .table_write     (table_write[2]),
      .table_index     (table_index[2]),
      .table_data      (table_data[2]),
      .code_valid      (code_valid[2]),
      .code            (code[2]),
      .code_row_end    (code_row_end[2]),
      .idle            (lane_idle[2])
    );
  end

  if (LANES > 3) begin : g_lane3
    wc_lane u_lane3 (
      .clk             (core_clk),
      .rst_n           (core_rst_n),
      .scan_en         (scan_enable),
      .issue_valid     (issue_valid[3]),
      .issue_value     (issue_value[3]),
      .issue_x         (issue_x[3]),
      .issue_e_word    (issue_e_word[3]),
      .issue_e_slot    (issue_e_slot[3]),
      .issue_dir       (issue_dir[3]),
      .issue_first_row (issue_first_row[3]),
      .issue_row_start (issue_row_start[3]),
      .issue_row_end   (issue_row_end[3]),
      .row_begin       (row_begin[3]),
      .media           (media),
      .table_write     (table_write[3]),
      .table_index     (table_index[3]),
      .table_data      (table_data[3]),
      .code_valid      (code_valid[3]),
      .code            (code[3]),
      .code_row_end    (code_row_end[3]),
      .idle            (lane_idle[3])
    );
  end

  // Drop side
  logic        packer_write;
  logic [15:0] packer_data;
  logic        drop_fifo_read;
  logic [15:0] drop_fifo_read_data;
  logic        drop_fifo_empty;
  logic [15:0] drop_word;

  wc_drop_packer #(
    .LANES (LANES)
  ) u_drop_packer (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .code_valid   (code_valid),
    .code         (code),
    .code_row_end (code_row_end),
    .write_enable (packer_write),
    .write_data   (packer_data)
  );

  // Credits keep the FIFO from filling, so its full and count outputs stay open.
  wc_async_fifo #(
    .WIDTH (16),
    .DEPTH (16)
  ) u_drop_fifo (
    .scan_en          (scan_enable),
    .write_clk        (core_clk),
    .write_rst_n      (core_rst_n),
    .write_enable     (packer_write),
    .write_data       (packer_data),
    .write_full       (),
    .write_count      (),
    .write_read_count (drop_read_count),
    .read_clk         (head_clock),
    .read_rst_n       (head_rst_n),
    .read_enable      (drop_fifo_read),
    .read_data        (drop_fifo_read_data),
    .read_empty       (drop_fifo_empty)
  );

  wc_head_port u_head_port (
    .clk        (head_clock),
    .rst_n      (head_rst_n),
    .head_ready (head_ready),
    .fifo_empty (drop_fifo_empty),
    .fifo_data  (drop_fifo_read_data),
    .fifo_read  (drop_fifo_read),
    .drop_clk   (drop_clk),
    .drop_valid (drop_valid),
    .drop_d     (drop_word)
  );

  // Scan outputs share drop_d[3:0]
  assign drop_d[15:4] = drop_word[15:4];

  wc_scan_out u_scan_out0 (
    .functional (drop_word[0]),
    .scan       (1'b0),
    .test_mode  (test_mode),
    .pad_out    (drop_d[0])
  );

  wc_scan_out u_scan_out1 (
    .functional (drop_word[1]),
    .scan       (1'b0),
    .test_mode  (test_mode),
    .pad_out    (drop_d[1])
  );

  wc_scan_out u_scan_out2 (
    .functional (drop_word[2]),
    .scan       (1'b0),
    .test_mode  (test_mode),
    .pad_out    (drop_d[2])
  );

  wc_scan_out u_scan_out3 (
    .functional (drop_word[3]),
    .scan       (1'b0),
    .test_mode  (test_mode),
    .pad_out    (drop_d[3])
  );

endmodule
