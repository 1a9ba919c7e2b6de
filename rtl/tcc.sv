// TCC engine top with its stores and units. Bank set A is set 0 and set B is
// set 1. The ingest writes its own set and the arbiter the processing set,
// which the controller never lets coincide. The stall reaches the held units
// only through their clock gates and the stores through their read enables.

module tcc #(
  parameter int LANES = 4
) (
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         cell_tvalid,
  output logic         cell_tready,
  input  logic [127:0] cell_tdata,
  input  logic         cell_tlast,

  output logic         clus_valid,
  input  logic         clus_ready,
  output logic [63:0]  clus_data,
  output logic         clus_last,

  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in,
  input  logic         ring_shift,
  input  logic         ring_update,
  output logic         ring_out,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Only the four-lane schedule is built. Any other value fails elaboration
  // on a module that does not exist.
  if (LANES != tcc_pkg::LANES) begin : g_lanes_not_four
    tcc_lanes_must_be_four u_stop ();
  end

  // Resets

  logic core_rst;
  logic ring_rst;

  tcc_reset_sync u_core_rst_sync (
    .clk      (core_clk),
    .rst_n_in (core_rst_n),
    .rst_out  (core_rst)
  );

  tcc_reset_sync u_ring_rst_sync (
    .clk      (ring_clk),
    .rst_n_in (ring_rst_n),
    .rst_out  (ring_rst)
  );

  // Stall

  logic stall_arb;
  logic stall_out;
  logic stall;

  assign stall = stall_arb | stall_out;

  // Ring

  logic [47:0] ring_hold;
  logic        ring_toggle;
  logic        ring_in_reset;

  tcc_ring u_ring (
    .clk         (ring_clk),
    .rst         (ring_rst),
    .ring_in     (ring_in),
    .ring_shift  (ring_shift),
    .ring_update (ring_update),
    .ring_out    (ring_out),
    .hold        (ring_hold),
    .toggle      (ring_toggle),
    .in_reset    (ring_in_reset)
  );

  // Ingest

  logic             ing_ready;
  logic [1:0]       set_free;
  logic             ing_wen;
  logic             ing_wset;
  logic [6:0]       ing_waddr;
  logic [3:0][63:0] ing_wdata;
  logic             ing_done;
  logic             ing_done_set;
  logic             ing_done_err;

  tcc_ingest u_ingest (
    .clk         (core_clk),
    .rst         (core_rst),
    .cell_tvalid (cell_tvalid),
    .cell_tdata  (cell_tdata),
    .cell_tlast  (cell_tlast),
    .ready       (ing_ready),
    .set_free    (set_free),
    .wen         (ing_wen),
    .wset        (ing_wset),
    .waddr       (ing_waddr),
    .wdata       (ing_wdata),
    .done        (ing_done),
    .done_set    (ing_done_set),
    .done_err    (ing_done_err)
  );

  // Controller

  logic        proc_set;
  logic [15:0] ts;
  logic [15:0] tg;
  logic [15:0] tb;
  logic        sweep_start;
  logic [2:0]  sweep;
  logic        sweep_ready;
  logic        sweep_done;
  logic [7:0]  nmax;
  logic        max_ovf;
  logic [7:0]  nrec;
  logic        rec_ovf;
  logic [10:0] unreached;
  logic [25:0] unreached_e;
  logic        region_start;
  logic        arb_idle;
  logic        rec_ren;
  logic [6:0]  rec_raddr;
  logic [1:0]  issue;
  logic [6:0]  issue_index;
  logic [1:0]  share_busy;
  logic        snap_load;
  logic        emit_start;
  logic [7:0]  emit_count;
  logic [63:0] trailer;
  logic        emit_read_done;

  tcc_ctrl u_ctrl (
    .clk            (core_clk),
    .rst            (core_rst),
    .test_en        (scan_en),
    .stall          (stall),
    .ing_done       (ing_done),
    .ing_done_set   (ing_done_set),
    .ing_done_err   (ing_done_err),
    .set_free       (set_free),
    .proc_set       (proc_set),
    .ring_hold      (ring_hold),
    .ring_toggle    (ring_toggle),
    .ring_in_reset  (ring_in_reset),
    .ts             (ts),
    .tg             (tg),
    .tb             (tb),
    .sweep_start    (sweep_start),
    .sweep          (sweep),
    .sweep_ready    (sweep_ready),
    .sweep_done     (sweep_done),
    .nmax           (nmax),
    .max_ovf        (max_ovf),
    .nrec           (nrec),
    .rec_ovf        (rec_ovf),
    .unreached      (unreached),
    .unreached_e    (unreached_e),
    .region_start   (region_start),
    .arb_idle       (arb_idle),
    .rec_ren        (rec_ren),
    .rec_raddr      (rec_raddr),
    .issue          (issue),
    .issue_index    (issue_index),
    .share_busy     (share_busy),
    .snap_load      (snap_load),
    .emit_start     (emit_start),
    .emit_count     (emit_count),
    .trailer        (trailer),
    .emit_read_done (emit_read_done)
  );

  // Lane array

  logic             lane_ren;
  logic [6:0]       lane_raddr;
  logic [3:0][63:0] lane_rdata;
  logic             wb_valid;
  logic [6:0]       wb_addr;
  logic [3:0][63:0] wb_data;
  logic [7:0]       upd_valid;
  tcc_pkg::upd_t [7:0] upd;
  logic [7:0]       app_valid;
  logic [7:0][63:0] app;

  tcc_lane_array u_lanes (
    .clk         (core_clk),
    .rst         (core_rst),
    .test_en     (scan_en),
    .stall       (stall),
    .sweep_start (sweep_start),
    .sweep       (sweep),
    .sweep_ready (sweep_ready),
    .sweep_done  (sweep_done),
    .ts          (ts),
    .tg          (tg),
    .tb          (tb),
    .ren         (lane_ren),
    .raddr       (lane_raddr),
    .rdata       (lane_rdata),
    .wb_valid    (wb_valid),
    .wb_addr     (wb_addr),
    .wb_data     (wb_data),
    .upd_valid   (upd_valid),
    .upd         (upd),
    .app_valid   (app_valid),
    .app         (app),
    .nmax        (nmax),
    .max_ovf     (max_ovf),
    .nrec        (nrec),
    .rec_ovf     (rec_ovf),
    .unreached   (unreached),
    .unreached_e (unreached_e)
  );

  // Bank sets

  logic             arb_bwen;
  logic [6:0]       arb_bwaddr;
  logic [3:0][63:0] arb_bwdata;
  logic [3:0][63:0] arb_bwmask;

  logic [1:0]            bank_ren;
  logic [1:0]            bank_wen;
  logic [1:0]            ingest_owns;
  logic [1:0][6:0]       bank_waddr;
  logic [1:0][3:0][63:0] bank_wdata;
  logic [1:0][3:0][63:0] bank_wmask;
  logic [1:0][3:0][63:0] bank_rdata;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      bank_ren[s] = lane_ren & ~stall & (proc_set == 1'(s));
      ingest_owns[s] = ing_wen & (ing_wset == 1'(s));
      bank_wen[s] = ingest_owns[s] | (arb_bwen & (proc_set == 1'(s)));
      bank_waddr[s] = ingest_owns[s] ? ing_waddr : arb_bwaddr;
      for (int b = 0; b < 4; b++) begin
        bank_wdata[s][b] = ingest_owns[s] ? ing_wdata[b] : arb_bwdata[b];
        bank_wmask[s][b] = ingest_owns[s] ? {64{1'b1}} : arb_bwmask[b];
      end
    end
  end

  assign lane_rdata = proc_set ? bank_rdata[1] : bank_rdata[0];

  tcc_sram u_bank_a0 (
    .clk   (core_clk),
    .ren   (bank_ren[0]),
    .raddr (lane_raddr),
    .rdata (bank_rdata[0][0]),
    .wen   (bank_wen[0]),
    .waddr (bank_waddr[0]),
    .wdata (bank_wdata[0][0]),
    .wmask (bank_wmask[0][0])
  );

  tcc_sram u_bank_a1 (
    .clk   (core_clk),
    .ren   (bank_ren[0]),
    .raddr (lane_raddr),
    .rdata (bank_rdata[0][1]),
    .wen   (bank_wen[0]),
    .waddr (bank_waddr[0]),
    .wdata (bank_wdata[0][1]),
    .wmask (bank_wmask[0][1])
  );

  tcc_sram u_bank_a2 (
    .clk   (core_clk),
    .ren   (bank_ren[0]),
    .raddr (lane_raddr),
    .rdata (bank_rdata[0][2]),
    .wen   (bank_wen[0]),
    .waddr (bank_waddr[0]),
    .wdata (bank_wdata[0][2]),
    .wmask (bank_wmask[0][2])
  );

  tcc_sram u_bank_a3 (
    .clk   (core_clk),
    .ren   (bank_ren[0]),
    .raddr (lane_raddr),
    .rdata (bank_rdata[0][3]),
    .wen   (bank_wen[0]),
    .waddr (bank_waddr[0]),
    .wdata (bank_wdata[0][3]),
    .wmask (bank_wmask[0][3])
  );

  tcc_sram u_bank_b0 (
    .clk   (core_clk),
    .ren   (bank_ren[1]),
    .raddr (lane_raddr),
    .rdata (bank_rdata[1][0]),
    .wen   (bank_wen[1]),
    .waddr (bank_waddr[1]),
    .wdata (bank_wdata[1][0]),
    .wmask (bank_wmask[1][0])
  );

  tcc_sram u_bank_b1 (
    .clk   (core_clk),
    .ren   (bank_ren[1]),
    .raddr (lane_raddr),
    .rdata (bank_rdata[1][1]),
    .wen   (bank_wen[1]),
    .waddr (bank_waddr[1]),
    .wdata (bank_wdata[1][1]),
    .wmask (bank_wmask[1][1])
  );

  tcc_sram u_bank_b2 (
    .clk   (core_clk),
    .ren   (bank_ren[1]),
    .raddr (lane_raddr),
    .rdata (bank_rdata[1][2]),
    .wen   (bank_wen[1]),
    .waddr (bank_waddr[1]),
    .wdata (bank_wdata[1][2]),
    .wmask (bank_wmask[1][2])
  );

  tcc_sram u_bank_b3 (
    .clk   (core_clk),
    .ren   (bank_ren[1]),
    .raddr (lane_raddr),
    .rdata (bank_rdata[1][3]),
    .wen   (bank_wen[1]),
    .waddr (bank_waddr[1]),
    .wdata (bank_wdata[1][3]),
    .wmask (bank_wmask[1][3])
  );

  // Record and accumulator stores

  logic [63:0] rec_rdata;
  logic        rec_wen;
  logic [6:0]  rec_waddr;
  logic [63:0] rec_wdata;
  logic [63:0] rec_wmask;

  tcc_sram u_rec_store (
    .clk   (core_clk),
    .ren   (rec_ren & ~stall),
    .raddr (rec_raddr),
    .rdata (rec_rdata),
    .wen   (rec_wen),
    .waddr (rec_waddr),
    .wdata (rec_wdata),
    .wmask (rec_wmask)
  );

  logic        acc_ren;
  logic [6:0]  acc_raddr;
  logic [63:0] acc_rdata;
  logic        acc_wen;
  logic [6:0]  acc_waddr;
  logic [63:0] acc_wdata;
  logic [63:0] acc_wmask;

  tcc_sram u_acc_store (
    .clk   (core_clk),
    .ren   (acc_ren),
    .raddr (acc_raddr),
    .rdata (acc_rdata),
    .wen   (acc_wen),
    .waddr (acc_waddr),
    .wdata (acc_wdata),
    .wmask (acc_wmask)
  );

  // Sharing units

  logic [1:0][6:0]  snap_addr;
  logic [1:0][29:0] snap_data;
  logic [1:0]       res_valid;
  tcc_pkg::upd_t [1:0][1:0] res_upd;
  logic [1:0][6:0]  res_index;
  logic [1:0][63:0] res_record;

  tcc_share u_share0 (
    .clk        (core_clk),
    .rst        (core_rst),
    .test_en    (scan_en),
    .stall      (stall),
    .issue      (issue[0]),
    .index      (issue_index),
    .record     (rec_rdata),
    .snap_addr  (snap_addr[0]),
    .snap_data  (snap_data[0]),
    .res_valid  (res_valid[0]),
    .res_upd    (res_upd[0]),
    .res_index  (res_index[0]),
    .res_record (res_record[0]),
    .busy       (share_busy[0])
  );

  tcc_share u_share1 (
    .clk        (core_clk),
    .rst        (core_rst),
    .test_en    (scan_en),
    .stall      (stall),
    .issue      (issue[1]),
    .index      (issue_index),
    .record     (rec_rdata),
    .snap_addr  (snap_addr[1]),
    .snap_data  (snap_data[1]),
    .res_valid  (res_valid[1]),
    .res_upd    (res_upd[1]),
    .res_index  (res_index[1]),
    .res_record (res_record[1]),
    .busy       (share_busy[1])
  );

  // Arbiter

  logic [6:0]  pos_addr;
  logic [9:0]  pos_data;
  logic        pos_wen;
  logic [6:0]  pos_label;
  logic [9:0]  pos_cell;
  logic        live_wen;
  logic [6:0]  live_label;
  logic [29:0] live_data;

  tcc_arbiter u_arbiter (
    .clk          (core_clk),
    .rst          (core_rst),
    .test_en      (scan_en),
    .stall        (stall),
    .region_start (region_start),
    .wb_valid     (wb_valid),
    .wb_addr      (wb_addr),
    .wb_data      (wb_data),
    .bwen         (arb_bwen),
    .bwaddr       (arb_bwaddr),
    .bwdata       (arb_bwdata),
    .bwmask       (arb_bwmask),
    .upd_valid    (upd_valid),
    .upd          (upd),
    .app_valid    (app_valid),
    .app          (app),
    .res_valid    (res_valid),
    .res_upd      (res_upd),
    .res_index    (res_index),
    .res_record   (res_record),
    .rec_wen      (rec_wen),
    .rec_waddr    (rec_waddr),
    .rec_wdata    (rec_wdata),
    .rec_wmask    (rec_wmask),
    .acc_ren      (acc_ren),
    .acc_raddr    (acc_raddr),
    .acc_rdata    (acc_rdata),
    .acc_wen      (acc_wen),
    .acc_waddr    (acc_waddr),
    .acc_wdata    (acc_wdata),
    .acc_wmask    (acc_wmask),
    .pos_addr     (pos_addr),
    .pos_data     (pos_data),
    .pos_wen      (pos_wen),
    .pos_label    (pos_label),
    .pos_cell     (pos_cell),
    .live_wen     (live_wen),
    .live_label   (live_label),
    .live_data    (live_data),
    .stall_arb    (stall_arb),
    .idle         (arb_idle)
  );

  // Cluster table, emit and output buffer

  logic acc_clus_valid;
  logic acc_clus_last;

  tcc_accum u_accum (
    .clk            (core_clk),
    .rst            (core_rst),
    .test_en        (scan_en),
    .stall          (stall),
    .snap_load      (snap_load),
    .snap_addr0     (snap_addr[0]),
    .snap_data0     (snap_data[0]),
    .snap_addr1     (snap_addr[1]),
    .snap_data1     (snap_data[1]),
    .pos_addr       (pos_addr),
    .pos_data       (pos_data),
    .pos_wen        (pos_wen),
    .pos_label      (pos_label),
    .pos_cell       (pos_cell),
    .live_wen       (live_wen),
    .live_label     (live_label),
    .live_data      (live_data),
    .emit_start     (emit_start),
    .nmax           (emit_count),
    .trailer        (trailer),
    .emit_read_done (emit_read_done),
    .clus_valid     (acc_clus_valid),
    .clus_data      (clus_data),
    .clus_last      (acc_clus_last),
    .clus_ready     (clus_ready),
    .stall_out      (stall_out)
  );

  // Handshake outputs are low from the first edge of the synchronised reset.
  assign cell_tready = ing_ready & ~core_rst;
  assign clus_valid = acc_clus_valid & ~core_rst;
  assign clus_last = acc_clus_last & ~core_rst;

  // The flow stitches the scan chains and drives these.
  assign scan_out = 16'd0;

  logic unused_scan_in;
  assign unused_scan_in = ^scan_in;

endmodule
