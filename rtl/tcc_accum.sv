// Cluster table, emit and output buffer. The arbiter writes the live copy and
// the maxima's addresses one entry at a time, and the whole live copy is loaded
// into the snapshot in one cycle. The emit reads the live copy in index order,
// adds the trailer, and pushes the words into a four-word buffer whose head
// drives the cluster stream straight from flip-flops.
module tcc_accum (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_en,
  input  logic        stall,
  input  logic        snap_load,
  input  logic [6:0]  snap_addr0,
  output logic [29:0] snap_data0,
  input  logic [6:0]  snap_addr1,
  output logic [29:0] snap_data1,
  input  logic [6:0]  pos_addr,
  output logic [9:0]  pos_data,
  input  logic        pos_wen,
  input  logic [6:0]  pos_label,
  input  logic [9:0]  pos_cell,
  input  logic        live_wen,
  input  logic [6:0]  live_label,
  input  logic [29:0] live_data,
  input  logic        emit_start,
  input  logic [7:0]  nmax,
  input  logic [63:0] trailer,
  output logic        emit_read_done,
  output logic        clus_valid,
  output logic [63:0] clus_data,
  output logic        clus_last,
  input  logic        clus_ready,
  output logic        stall_out
);

  localparam int ENTRIES = 128;
  localparam int SNAP_GROUPS = 8;
  localparam int DEPTH = 4;

  logic run;
  assign run = ~stall;

  // Cluster table

  logic [29:0] live [ENTRIES];
  logic [29:0] snap [ENTRIES];
  logic [9:0]  pos [ENTRIES];
  logic [SNAP_GROUPS-1:0] snap_clk;

  for (genvar group = 0; group < SNAP_GROUPS; group++) begin : g_snap_gate
    tcc_clock_gate u_gate (.clk(clk), .en((snap_load & run) | rst), .test_en(test_en), .gclk(snap_clk[group]));
  end

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic        live_clk;
    logic        pos_clk;
    logic [29:0] live_value;
    logic [29:0] snap_value;
    logic [9:0]  pos_value;

    tcc_clock_gate u_gate_live (.clk(clk), .en(live_wen & (live_label == entry)), .test_en(test_en), .gclk(live_clk));
    tcc_clock_gate u_gate_pos (.clk(clk), .en(pos_wen & (pos_label == entry)), .test_en(test_en), .gclk(pos_clk));

    always_ff @(posedge live_clk) begin
      live_value <= live_data;
    end

    always_ff @(posedge pos_clk) begin
      pos_value <= pos_cell;
    end

    always_ff @(posedge snap_clk[entry / (ENTRIES / SNAP_GROUPS)]) begin
      snap_value <= live_value;
    end

    assign live[entry] = live_value;
    assign snap[entry] = snap_value;
    assign pos[entry] = pos_value;
  end

  assign snap_data0 = snap[snap_addr0];
  assign snap_data1 = snap[snap_addr1];
  assign pos_data = pos[pos_addr];

  // Emit sequencing

  logic       emit_clk;
  logic       emit_active;
  logic [7:0] emit_index;
  logic       read_valid;
  logic       read_last;
  logic       more;

  assign more = emit_index < nmax;

  tcc_clock_gate u_gate_emit (.clk(clk), .en(run | rst), .test_en(test_en), .gclk(emit_clk));

  always_ff @(posedge emit_clk) begin
    if (rst) begin
      emit_active <= 1'b0;
      emit_index <= '0;
      read_valid <= 1'b0;
      read_last <= 1'b0;
      emit_read_done <= 1'b0;
    end else begin
      read_valid <= emit_active;
      read_last <= emit_active & ~more;
      emit_read_done <= emit_active & ~more;
      if (emit_active) begin
        emit_index <= emit_index + 8'd1;
        emit_active <= more;
      end else if (emit_start) begin
        emit_index <= '0;
        emit_active <= 1'b1;
      end
    end
  end

  // Table read and word
  // The trailer is taken at the cycle after the last table read, before the
  // controller can start the next region and change it.

  logic [63:0] read_word;
  logic [29:0] read_entry;
  logic [9:0]  read_cell;
  logic        read_clk;

  assign read_entry = live[emit_index[6:0]];
  assign read_cell = pos[emit_index[6:0]];

  tcc_clock_gate u_gate_read (.clk(clk), .en((emit_active & run) | rst), .test_en(test_en), .gclk(read_clk));

  always_ff @(posedge read_clk) begin
    if (more) begin
      read_word <= {17'b0, read_cell, emit_index[6:0], read_entry};
    end else begin
      read_word <= trailer;
    end
  end

  // Output buffer, head at entry 0

  logic             push;
  logic             pop;
  logic [DEPTH-1:0] buffer_valid;
  logic [DEPTH-1:0] kept;
  logic [DEPTH-1:0] buffer_valid_next;
  logic [DEPTH-1:0] load;
  logic [64:0]      buffer_word [DEPTH];

  assign push = read_valid & run;
  assign pop = buffer_valid[0] & clus_ready;
  assign kept = pop ? {1'b0, buffer_valid[DEPTH-1:1]} : buffer_valid;
  assign buffer_valid_next = push ? {kept[DEPTH-2:0], 1'b1} : kept;
  assign load = buffer_valid_next & ~kept;

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_valid <= '0;
      stall_out <= 1'b0;
    end else begin
      buffer_valid <= buffer_valid_next;
      stall_out <= buffer_valid_next[DEPTH-2];
    end
  end

  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_buffer
    logic        buffer_clk;
    logic [64:0] word;
    logic [64:0] behind;

    if (slot == DEPTH - 1) begin : g_top
      assign behind = {read_last, read_word};
    end else begin : g_inner
      assign behind = buffer_word[slot + 1];
    end

    tcc_clock_gate u_gate (.clk(clk), .en(load[slot] | pop | rst), .test_en(test_en), .gclk(buffer_clk));

    // only the last flag is reset, so that clus_last is known after reset
    always_ff @(posedge buffer_clk) begin
      if (load[slot]) begin
        word <= {read_last, read_word};
      end else begin
        word <= behind;
      end
      if (rst) begin
        word[64] <= 1'b0;
      end
    end

    assign buffer_word[slot] = word;
  end

  assign clus_valid = buffer_valid[0];
  assign clus_data = buffer_word[0][63:0];
  assign clus_last = buffer_word[0][64];

endmodule
