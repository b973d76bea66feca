// Upstream burst framer with LDPC encoder for a 50G-PON ONU.
module penichel_utc #(
  parameter int ROTATORS = 3
) (
  // CLOCKS, RESETS AND TEST
  input  logic         core_clk,
  input  logic         hclk,
  input  logic         core_rst_n,
  input  logic         hresetn,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // WEST EDGE
  input  logic         xgem_valid,
  input  logic [63:0]  xgem_data,
  input  logic [4:0]   xgem_side,
  output logic [7:0]   xgem_ready,
  output logic [143:0] tbus_out,

  // EAST EDGE
  input  logic [143:0] tbus_in,
  output logic [63:0]  phy_data,
  output logic         phy_valid,
  output logic         phy_burst_en,

  // NORTH EDGE
  input  logic         bwm_valid,
  input  logic [7:0]   bwm_index,
  input  logic [63:0]  bwm_record,
  input  logic         bwm_last,
  input  logic         rpt_valid,
  input  logic [7:0]   rpt_index,
  input  logic [31:0]  rpt_data,
  input  logic         rng_strobe,
  input  logic         hsel,
  input  logic         hwrite,
  input  logic         hready,
  input  logic [15:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  output logic         hreadyout,
  output logic         hresp,
  output logic [31:0]  hrdata
);

  // RESETS
  logic rst_n;
  logic hrst_n;

  reset_sync u_core_reset (
    .clk       (core_clk),
    .arst_n    (core_rst_n),
    .test_mode (test_mode),
    .rst_n     (rst_n)
  );

  reset_sync u_hclk_reset (
    .clk       (hclk),
    .arst_n    (hresetn),
    .test_mode (test_mode),
    .rst_n     (hrst_n)
  );

  // Chains are stitched in layout, which rewires scan_in and scan_out
  assign scan_out = 16'd0;

  // CONFIGURATION
  logic         cfg_engine_en;
  logic         cfg_encoder_en;
  logic         cfg_tx_disable_next;
  logic [9:0]   cfg_onu_id;
  logic [16:0]  cfg_eqd;
  logic         cfg_eqd_write;
  logic [16:0]  cfg_eqd_old;
  logic [63:0]  cfg_qmap;
  logic [7:0]   cfg_qen;
  logic [383:0] cfg_profile;
  logic [7:0]   cfg_ploam_ready;
  logic [7:0]   ploam_clear;

  // STATUS AND EVENTS
  logic         status_locked;
  logic [7:0]   status_frame;
  logic [7:0]   status_raw_frame;
  logic         ev_drop_late;
  logic         ev_drop_overlap;
  logic         ev_drop_offset;
  logic         ev_table_stale;
  logic         ev_map_overrun;
  logic         ev_xgem_length_error;
  logic         ev_line_underrun;
  logic         ev_burst_sent;

  // MEMORY WRITE PORTS
  logic         ploam_wr_en;
  logic [5:0]   ploam_wr_addr;
  logic [63:0]  ploam_wr_data;
  logic         bm_wr_en;
  logic [6:0]   bm_wr_addr;
  logic [63:0]  bm_wr_data;
  logic         pat_wr_req;
  logic [7:0]   pat_wr_addr;
  logic [31:0]  pat_wr_data;
  logic         pat_wr_ack;

  // ALLOCATION STREAM AND BURST CONTROL
  logic         alloc_valid;
  logic         alloc_ready;
  logic         alloc_first;
  logic         alloc_last;
  logic [16:0]  alloc_grant;
  logic [7:0]   alloc_index;
  logic [3:0]   alloc_profile;
  logic         alloc_ploam;
  logic         alloc_report;
  logic         burst_load;
  logic [3:0]   burst_profile;
  logic         burst_fire;
  logic         line_busy;

  // PREFETCH READ SIDE
  logic [2:0]   rd_queue;
  logic [63:0]  rd_data;
  logic         rd_valid;
  logic         rd_pop;
  logic [79:0]  q_stored;

  // ENCODER AND LINE STREAMS
  logic         enc_valid;
  logic         enc_ready;
  logic [63:0]  enc_data;
  logic         enc_first;
  logic         enc_last;
  logic [7:0]   enc_k;
  logic [4:0]   enc_punct;
  logic         line_valid;
  logic         line_ready;
  logic [63:0]  line_data;
  logic         line_first;
  logic         line_last;

  // REGISTERS
  ahb_regs #(
    .ROTATORS (ROTATORS)
  ) u_regs (
    .clk                  (core_clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .hclk                 (hclk),
    .hrst_n               (hrst_n),
    .hsel                 (hsel),
    .haddr                (haddr),
    .htrans               (htrans),
    .hwrite               (hwrite),
    .hsize                (hsize),
    .hwdata               (hwdata),
    .hready               (hready),
    .hreadyout            (hreadyout),
    .hresp                (hresp),
    .hrdata               (hrdata),
    .cfg_engine_en        (cfg_engine_en),
    .cfg_encoder_en       (cfg_encoder_en),
    .cfg_tx_disable_next  (cfg_tx_disable_next),
    .cfg_onu_id           (cfg_onu_id),
    .cfg_eqd              (cfg_eqd),
    .cfg_eqd_write        (cfg_eqd_write),
    .cfg_eqd_old          (cfg_eqd_old),
    .cfg_qmap             (cfg_qmap),
    .cfg_qen              (cfg_qen),
    .cfg_profile          (cfg_profile),
    .cfg_ploam_ready      (cfg_ploam_ready),
    .ploam_clear          (ploam_clear),
    .status_locked        (status_locked),
    .status_frame         (status_frame),
    .status_raw_frame     (status_raw_frame),
    .ev_drop_late         (ev_drop_late),
    .ev_drop_overlap      (ev_drop_overlap),
    .ev_drop_offset       (ev_drop_offset),
    .ev_table_stale       (ev_table_stale),
    .ev_map_overrun       (ev_map_overrun),
    .ev_xgem_length_error (ev_xgem_length_error),
    .ev_line_underrun     (ev_line_underrun),
    .ev_burst_sent        (ev_burst_sent),
    .ploam_wr_en          (ploam_wr_en),
    .ploam_wr_addr        (ploam_wr_addr),
    .ploam_wr_data        (ploam_wr_data),
    .bm_wr_en             (bm_wr_en),
    .bm_wr_addr           (bm_wr_addr),
    .bm_wr_data           (bm_wr_data),
    .pat_wr_req           (pat_wr_req),
    .pat_wr_addr          (pat_wr_addr),
    .pat_wr_data          (pat_wr_data),
    .pat_wr_ack           (pat_wr_ack)
  );

  // ALLOCATION ENGINE
  alloc_engine u_engine (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .bwm_valid        (bwm_valid),
    .bwm_index        (bwm_index),
    .bwm_record       (bwm_record),
    .bwm_last         (bwm_last),
    .rng_strobe       (rng_strobe),
    .cfg_engine_en    (cfg_engine_en),
    .cfg_eqd          (cfg_eqd),
    .cfg_eqd_write    (cfg_eqd_write),
    .cfg_eqd_old      (cfg_eqd_old),
    .cfg_profile      (cfg_profile),
    .alloc_valid      (alloc_valid),
    .alloc_ready      (alloc_ready),
    .alloc_first      (alloc_first),
    .alloc_last       (alloc_last),
    .alloc_grant      (alloc_grant),
    .alloc_index      (alloc_index),
    .alloc_profile    (alloc_profile),
    .alloc_ploam      (alloc_ploam),
    .alloc_report     (alloc_report),
    .burst_load       (burst_load),
    .burst_profile    (burst_profile),
    .burst_fire       (burst_fire),
    .line_busy        (line_busy),
    .status_locked    (status_locked),
    .status_frame     (status_frame),
    .status_raw_frame (status_raw_frame),
    .ev_drop_late     (ev_drop_late),
    .ev_drop_overlap  (ev_drop_overlap),
    .ev_drop_offset   (ev_drop_offset),
    .ev_table_stale   (ev_table_stale),
    .ev_map_overrun   (ev_map_overrun)
  );

  // PREFETCH BUFFER
  prefetch_buffer u_prefetch (
    .clk                  (core_clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .xgem_valid           (xgem_valid),
    .xgem_data            (xgem_data),
    .xgem_side            (xgem_side),
    .xgem_ready           (xgem_ready),
    .rd_queue             (rd_queue),
    .rd_data              (rd_data),
    .rd_valid             (rd_valid),
    .rd_pop               (rd_pop),
    .q_stored             (q_stored),
    .ev_xgem_length_error (ev_xgem_length_error)
  );

  // BURST ASSEMBLER
  burst_assembler u_assembler (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .alloc_valid     (alloc_valid),
    .alloc_ready     (alloc_ready),
    .alloc_first     (alloc_first),
    .alloc_last      (alloc_last),
    .alloc_grant     (alloc_grant),
    .alloc_index     (alloc_index),
    .alloc_profile   (alloc_profile),
    .alloc_ploam     (alloc_ploam),
    .alloc_report    (alloc_report),
    .rd_queue        (rd_queue),
    .rd_data         (rd_data),
    .rd_valid        (rd_valid),
    .rd_pop          (rd_pop),
    .q_stored        (q_stored),
    .enc_valid       (enc_valid),
    .enc_ready       (enc_ready),
    .enc_data        (enc_data),
    .enc_first       (enc_first),
    .enc_last        (enc_last),
    .enc_k           (enc_k),
    .enc_punct       (enc_punct),
    .rpt_valid       (rpt_valid),
    .rpt_index       (rpt_index),
    .rpt_data        (rpt_data),
    .ploam_wr_en     (ploam_wr_en),
    .ploam_wr_addr   (ploam_wr_addr),
    .ploam_wr_data   (ploam_wr_data),
    .ploam_clear     (ploam_clear),
    .cfg_ploam_ready (cfg_ploam_ready),
    .cfg_onu_id      (cfg_onu_id),
    .cfg_qmap        (cfg_qmap),
    .cfg_qen         (cfg_qen),
    .cfg_profile     (cfg_profile)
  );

  // LDPC ENCODER
  ldpc_encoder #(
    .ROTATORS (ROTATORS)
  ) u_encoder (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .enc_valid      (enc_valid),
    .enc_ready      (enc_ready),
    .enc_data       (enc_data),
    .enc_first      (enc_first),
    .enc_last       (enc_last),
    .enc_k          (enc_k),
    .enc_punct      (enc_punct),
    .line_valid     (line_valid),
    .line_ready     (line_ready),
    .line_data      (line_data),
    .line_first     (line_first),
    .line_last      (line_last),
    .bm_wr_en       (bm_wr_en),
    .bm_wr_addr     (bm_wr_addr),
    .bm_wr_data     (bm_wr_data),
    .cfg_encoder_en (cfg_encoder_en)
  );

  // OUTPUT STAGE
  output_stage u_output (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .line_valid       (line_valid),
    .line_ready       (line_ready),
    .line_data        (line_data),
    .line_first       (line_first),
    .line_last        (line_last),
    .burst_load       (burst_load),
    .burst_profile    (burst_profile),
    .burst_fire       (burst_fire),
    .cfg_profile      (cfg_profile),
    .pat_wr_req       (pat_wr_req),
    .pat_wr_addr      (pat_wr_addr),
    .pat_wr_data      (pat_wr_data),
    .pat_wr_ack       (pat_wr_ack),
    .phy_data         (phy_data),
    .phy_valid        (phy_valid),
    .phy_burst_en     (phy_burst_en),
    .tx_disable_next  (cfg_tx_disable_next),
    .line_busy        (line_busy),
    .ev_line_underrun (ev_line_underrun),
    .ev_burst_sent    (ev_burst_sent)
  );

  // THROUGH BUS
  through_bus u_through_bus (
    .clk      (core_clk),
    .tbus_in  (tbus_in),
    .tbus_out (tbus_out)
  );

endmodule
