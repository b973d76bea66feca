// Register block: AHB-Lite slave on hclk, bridge and core-domain register file.
module ahb_regs #(
  parameter int ROTATORS = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         hclk,
  input  logic         hrst_n,

  // AHB-LITE PORT
  input  logic         hsel,
  input  logic [15:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic         hresp,
  output logic [31:0]  hrdata,

  // CONFIGURATION
  output logic         cfg_engine_en,
  output logic         cfg_encoder_en,
  output logic         cfg_tx_disable_next,
  output logic [9:0]   cfg_onu_id,
  output logic [16:0]  cfg_eqd,
  output logic         cfg_eqd_write,
  output logic [16:0]  cfg_eqd_old,
  output logic [63:0]  cfg_qmap,
  output logic [7:0]   cfg_qen,
  output logic [383:0] cfg_profile,
  output logic [7:0]   cfg_ploam_ready,
  input  logic [7:0]   ploam_clear,

  // STATUS AND EVENTS
  input  logic         status_locked,
  input  logic [7:0]   status_frame,
  input  logic [7:0]   status_raw_frame,
  input  logic         ev_drop_late,
  input  logic         ev_drop_overlap,
  input  logic         ev_drop_offset,
  input  logic         ev_table_stale,
  input  logic         ev_map_overrun,
  input  logic         ev_xgem_length_error,
  input  logic         ev_line_underrun,
  input  logic         ev_burst_sent,

  // MEMORY WRITE PORTS
  output logic         ploam_wr_en,
  output logic [5:0]   ploam_wr_addr,
  output logic [63:0]  ploam_wr_data,
  output logic         bm_wr_en,
  output logic [6:0]   bm_wr_addr,
  output logic [63:0]  bm_wr_data,
  output logic         pat_wr_req,
  output logic [7:0]   pat_wr_addr,
  output logic [31:0]  pat_wr_data,
  input  logic         pat_wr_ack
);

  // BRIDGE SIGNALS
  logic        bridge_req;
  logic [13:0] bridge_addr;
  logic        bridge_write;
  logic [31:0] bridge_wdata;
  logic        bridge_ack;
  logic [31:0] result_rdata;
  logic        result_error;

  logic        command_valid;
  logic [13:0] command_addr;
  logic        command_write;
  logic [31:0] command_wdata;
  logic        command_done;
  logic        command_error;
  logic [31:0] command_rdata;

  // HCLK SIDE
  ahb_slave u_slave (
    .hclk         (hclk),
    .hrst_n       (hrst_n),
    .scan_en      (scan_en),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hwdata       (hwdata),
    .hready       (hready),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .hrdata       (hrdata),
    .core_rst_n   (rst_n),
    .bridge_req   (bridge_req),
    .bridge_addr  (bridge_addr),
    .bridge_write (bridge_write),
    .bridge_wdata (bridge_wdata),
    .bridge_ack   (bridge_ack),
    .result_rdata (result_rdata),
    .result_error (result_error)
  );

  // CORE SIDE
  bridge_core u_bridge (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .bridge_req    (bridge_req),
    .bridge_addr   (bridge_addr),
    .bridge_write  (bridge_write),
    .bridge_wdata  (bridge_wdata),
    .bridge_ack    (bridge_ack),
    .result_rdata  (result_rdata),
    .result_error  (result_error),
    .command_valid (command_valid),
    .command_addr  (command_addr),
    .command_write (command_write),
    .command_wdata (command_wdata),
    .command_done  (command_done),
    .command_error (command_error),
    .command_rdata (command_rdata)
  );

  ahb_register_file #(
    .ROTATORS (ROTATORS)
  ) u_registers (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .command_valid        (command_valid),
    .command_addr         (command_addr),
    .command_write        (command_write),
    .command_wdata        (command_wdata),
    .command_done         (command_done),
    .command_error        (command_error),
    .command_rdata        (command_rdata),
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

endmodule
