// Hazelnut-LDB digital core: dual-link LVDS receiver to MIPI DSI transmitter.
module hazelnut_ldb #(
  parameter int DESKEW_DEPTH = 64
) (
  // link A front end
  input  logic         clk_la,
  input  logic [139:0] la_smp,
  output logic [24:0]  la_code,

  // link B front end
  input  logic         clk_lb,
  input  logic [139:0] lb_smp,
  output logic [24:0]  lb_code,

  // chip PLL
  input  logic         clk_pll,

  // D-PHY PPI
  output logic [31:0]  ppi_data,
  output logic [3:0]   ppi_req,
  output logic [3:0]   ppi_lane_en,
  output logic         ppi_clk_req,
  input  logic         ppi_ready,

  // chip control and status
  input  logic         rst_la_n,
  input  logic         rst_lb_n,
  input  logic         rst_core_n,
  input  logic         mode_sel,
  output logic [1:0]   sts_lock,
  output logic [3:0]   sts_err,

  // test
  input  logic         clk_tst,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // clock roots and domain resets
  logic clk_la_root;
  logic clk_lb_root;
  logic clk_pll_root;
  logic clk_core_root;
  logic core_hold;
  logic mode_b_pll;
  logic mode_ready;
  logic la_dead;
  logic lb_dead;
  logic rst_la_sync_n;
  logic rst_lb_sync_n;
  logic rst_core_sync_n;
  logic rst_la_pll_n;
  logic rst_lb_pll_n;
  logic rst_core_pll_n;
  logic core_arst_n;
  logic rst_status_n;
  logic mode_ready_la;
  logic mode_b_la_seen;
  logic mode_sel_la;
  logic mode_b_la;
  logic mode_b_core;

  ldb_clock_hub u_clock_hub (
    .clk_la         (clk_la),
    .clk_lb         (clk_lb),
    .clk_pll        (clk_pll),
    .clk_tst        (clk_tst),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .rst_core_n     (rst_core_n),
    .mode_sel       (mode_sel),
    .clk_la_root    (clk_la_root),
    .clk_lb_root    (clk_lb_root),
    .clk_pll_root   (clk_pll_root),
    .clk_core_root  (clk_core_root),
    .core_hold      (core_hold),
    .mode_b         (mode_b_pll),
    .mode_ready     (mode_ready),
    .la_dead        (la_dead),
    .lb_dead        (lb_dead)
  );

  assign core_arst_n = rst_core_n & ~core_hold;

  ldb_reset_sync u_rst_la (
    .clk       (clk_la_root),
    .arst_n    (rst_la_n),
    .test_mode (test_mode),
    .rst_n     (rst_la_sync_n)
  );

  ldb_reset_sync u_rst_lb (
    .clk       (clk_lb_root),
    .arst_n    (rst_lb_n),
    .test_mode (test_mode),
    .rst_n     (rst_lb_sync_n)
  );

  ldb_reset_sync u_rst_core (
    .clk       (clk_core_root),
    .arst_n    (core_arst_n),
    .test_mode (test_mode),
    .rst_n     (rst_core_sync_n)
  );

  // The status block's clk_pll copies of each domain's error toggles take that
  // domain's reset through a synchronizer of their own on clk_pll.
  ldb_reset_sync u_rst_la_pll (
    .clk       (clk_pll_root),
    .arst_n    (rst_la_n),
    .test_mode (test_mode),
    .rst_n     (rst_la_pll_n)
  );

  ldb_reset_sync u_rst_lb_pll (
    .clk       (clk_pll_root),
    .arst_n    (rst_lb_n),
    .test_mode (test_mode),
    .rst_n     (rst_lb_pll_n)
  );

  ldb_reset_sync u_rst_core_pll (
    .clk       (clk_pll_root),
    .arst_n    (core_arst_n),
    .test_mode (test_mode),
    .rst_n     (rst_core_pll_n)
  );

  // The status stays in reset until the mode control is ready, so that in
  // mode_b it never judges link B's events by the mode register's reset value.
  // mode_ready is a clk_pll flop, so its release needs no synchronizer.
  assign rst_status_n = mode_ready | test_mode;

  // link A's mode
  // Until the mode control is ready after rst_core_n, the link A side takes
  // the mode from the strap, because the mode register reads mode_a in reset.
  ldb_sync u_sync_mode_la (
    .clk   (clk_la_root),
    .rst_n (rst_la_sync_n),
    .d     (mode_b_pll),
    .q     (mode_b_la_seen)
  );

  ldb_sync u_sync_strap_la (
    .clk   (clk_la_root),
    .rst_n (rst_la_sync_n),
    .d     (mode_sel),
    .q     (mode_sel_la)
  );

  ldb_reset_sync u_rst_mode_la (
    .clk       (clk_la_root),
    .arst_n    (mode_ready),
    .test_mode (test_mode),
    .rst_n     (mode_ready_la)
  );

  assign mode_b_la = mode_ready_la ? mode_b_la_seen : mode_sel_la;

  ldb_sync u_sync_mode_core (
    .clk   (clk_core_root),
    .rst_n (rst_core_sync_n),
    .d     (mode_b_pll),
    .q     (mode_b_core)
  );

  // link receivers
  logic [23:0] a_rgb;
  logic        a_hs;
  logic        a_vs;
  logic        a_de;
  logic        a_res;
  logic        a_valid;
  logic        a_locked;
  logic        a_err;
  logic [23:0] b_rgb;
  logic        b_hs;
  logic        b_vs;
  logic        b_de;
  logic        b_res;
  logic        b_valid;
  logic        b_locked;
  logic        b_err;

  ldb_link_rx u_link_a (
    .clk       (clk_la_root),
    .rst_n     (rst_la_sync_n),
    .scan_en   (scan_en),
    .smp       (la_smp),
    .code      (la_code),
    .pix_rgb   (a_rgb),
    .pix_hs    (a_hs),
    .pix_vs    (a_vs),
    .pix_de    (a_de),
    .pix_res   (a_res),
    .pix_valid (a_valid),
    .locked    (a_locked),
    .err       (a_err)
  );

  ldb_link_rx u_link_b (
    .clk       (clk_lb_root),
    .rst_n     (rst_lb_sync_n),
    .scan_en   (scan_en),
    .smp       (lb_smp),
    .code      (lb_code),
    .pix_rgb   (b_rgb),
    .pix_hs    (b_hs),
    .pix_vs    (b_vs),
    .pix_de    (b_de),
    .pix_res   (b_res),
    .pix_valid (b_valid),
    .locked    (b_locked),
    .err       (b_err)
  );

  // inter-link deskew and merge
  logic [23:0] d_rgb;
  logic        d_hs;
  logic        d_vs;
  logic        d_de;
  logic        d_valid;
  logic [23:0] d_b_rgb;
  logic        deskew_err;
  logic        deskew_err_wr;

  ldb_deskew_fifo #(
    .DESKEW_DEPTH (DESKEW_DEPTH)
  ) u_deskew (
    .clk_wr     (clk_lb_root),
    .rst_wr_n   (rst_lb_sync_n),
    .scan_en    (scan_en),
    .wr_rgb     (b_rgb),
    .wr_de      (b_de),
    .wr_valid   (b_valid),
    .clk_rd     (clk_la_root),
    .rst_rd_n   (rst_la_sync_n),
    .mode_b     (mode_b_la),
    .a_rgb      (a_rgb),
    .a_hs       (a_hs),
    .a_vs       (a_vs),
    .a_de       (a_de),
    .a_valid    (a_valid),
    .out_rgb    (d_rgb),
    .out_hs     (d_hs),
    .out_vs     (d_vs),
    .out_de     (d_de),
    .out_valid  (d_valid),
    .out_b_rgb  (d_b_rgb),
    .err        (deskew_err),
    .err_wr     (deskew_err_wr)
  );

  logic [95:0] m_word;
  logic        m_word_valid;
  logic        m_line_end;
  logic        m_line_start;
  logic        m_vs;

  ldb_pixel_merge u_merge (
    .clk        (clk_la_root),
    .rst_n      (rst_la_sync_n),
    .mode_b     (mode_b_la),
    .scan_en    (scan_en),
    .in_rgb     (d_rgb),
    .in_hs      (d_hs),
    .in_vs      (d_vs),
    .in_de      (d_de),
    .in_valid   (d_valid),
    .in_b_rgb   (d_b_rgb),
    .word       (m_word),
    .word_valid (m_word_valid),
    .line_end   (m_line_end),
    .line_start (m_line_start),
    .vs         (m_vs)
  );

  // line buffer
  logic        lb_line_event;
  logic        lb_line_vs;
  logic        lb_frame_start;
  logic        lb_line_avail;
  logic        lb_rd_en;
  logic [8:0]  lb_rd_index;
  logic        lb_rd_done;
  logic [95:0] lb_rd_data;
  logic        lb_rd_valid;
  logic        buf_err;

  ldb_line_buffer u_line_buffer (
    .clk_wr        (clk_la_root),
    .rst_wr_n      (rst_la_sync_n),
    .wr_word       (m_word),
    .wr_valid      (m_word_valid),
    .wr_line_end   (m_line_end),
    .wr_line_start (m_line_start),
    .wr_vs         (m_vs),
    .clk_rd        (clk_core_root),
    .rst_rd_n      (rst_core_sync_n),
    .test_mode     (test_mode),
    .line_event    (lb_line_event),
    .line_vs       (lb_line_vs),
    .frame_start   (lb_frame_start),
    .line_avail    (lb_line_avail),
    .rd_en         (lb_rd_en),
    .rd_index      (lb_rd_index),
    .rd_done       (lb_rd_done),
    .rd_data       (lb_rd_data),
    .rd_valid      (lb_rd_valid),
    .err           (buf_err)
  );

  // configuration
  logic        cfg_req;
  logic [5:0]  cfg_addr;
  logic [15:0] cfg_data;
  logic        cfg_ack;
  logic        cfg_err;

  ldb_cfg_rx u_cfg_rx (
    .clk       (clk_la_root),
    .rst_n     (rst_la_sync_n),
    .pix_res   (a_res),
    .pix_vs    (a_vs),
    .pix_de    (a_de),
    .pix_valid (a_valid),
    .req       (cfg_req),
    .addr      (cfg_addr),
    .data      (cfg_data),
    .ack       (cfg_ack),
    .err       (cfg_err)
  );

  logic [63:0][15:0] shadow;
  logic [7:0][15:0]  burst;
  logic              burst_load;

  ldb_regfile u_regfile (
    .clk         (clk_core_root),
    .rst_n       (rst_core_sync_n),
    .scan_en     (scan_en),
    .req         (cfg_req),
    .addr        (cfg_addr),
    .data        (cfg_data),
    .ack         (cfg_ack),
    .frame_start (lb_frame_start),
    .burst_load  (burst_load),
    .shadow      (shadow),
    .burst       (burst)
  );

  // DSI packetizer
  logic pkt_err;

  ldb_dsi_packetizer u_packetizer (
    .clk         (clk_core_root),
    .rst_n       (rst_core_sync_n),
    .mode_b      (mode_b_core),
    .line_event  (lb_line_event),
    .line_vs     (lb_line_vs),
    .line_avail  (lb_line_avail),
    .rd_en       (lb_rd_en),
    .rd_index    (lb_rd_index),
    .rd_done     (lb_rd_done),
    .rd_data     (lb_rd_data),
    .rd_valid    (lb_rd_valid),
    .shadow      (shadow),
    .burst       (burst),
    .burst_load  (burst_load),
    .ppi_data    (ppi_data),
    .ppi_req     (ppi_req),
    .ppi_lane_en (ppi_lane_en),
    .ppi_clk_req (ppi_clk_req),
    .ppi_ready   (ppi_ready),
    .err         (pkt_err)
  );

  // status
  ldb_status u_status (
    .clk_pll      (clk_pll_root),
    .rst_pll_n    (rst_status_n),
    .clk_la       (clk_la_root),
    .rst_la_n     (rst_la_sync_n),
    .clk_lb       (clk_lb_root),
    .rst_lb_n     (rst_lb_sync_n),
    .clk_core     (clk_core_root),
    .rst_core_n   (rst_core_sync_n),
    .rst_la_pll_n (rst_la_pll_n),
    .rst_lb_pll_n (rst_lb_pll_n),
    .rst_core_pll_n (rst_core_pll_n),
    .lock_a       (a_locked),
    .lock_b       (b_locked),
    .la_dead      (la_dead),
    .lb_dead      (lb_dead),
    .mode_b       (mode_b_pll),
    .err_link_a   (a_err),
    .err_link_b   (b_err),
    .err_deskew   (deskew_err),
    .err_deskew_wr (deskew_err_wr),
    .err_cfg      (cfg_err),
    .err_buf      (buf_err),
    .err_pkt      (pkt_err),
    .sts_lock     (sts_lock),
    .sts_err      (sts_err)
  );

  // scan chains are stitched in the layout flow
  assign scan_out = '0;

endmodule
