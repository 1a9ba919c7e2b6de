// Write arbiter. It owns the write side of every store and is never held by
// the stall, so its queues drain while the producers wait. Updates are popped
// one a cycle into a read-modify-write of the accumulator store, with
// forwarding from the three writes that a read can miss, and every new sum is
// turned into a live table entry by a small pipelined divider.
module tcc_arbiter (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          test_en,
  input  logic                          stall,
  input  logic                          region_start,
  input  logic                          wb_valid,
  input  logic [6:0]                    wb_addr,
  input  logic [3:0][63:0]              wb_data,
  output logic                          bwen,
  output logic [6:0]                    bwaddr,
  output logic [3:0][63:0]              bwdata,
  output logic [3:0][63:0]              bwmask,
  input  logic [7:0]                    upd_valid,
  input  tcc_pkg::upd_t [7:0]           upd,
  input  logic [7:0]                    app_valid,
  input  logic [7:0][63:0]              app,
  input  logic [1:0]                    res_valid,
  input  tcc_pkg::upd_t [1:0][1:0]      res_upd,
  input  logic [1:0][6:0]               res_index,
  input  logic [1:0][63:0]              res_record,
  output logic                          rec_wen,
  output logic [6:0]                    rec_waddr,
  output logic [63:0]                   rec_wdata,
  output logic [63:0]                   rec_wmask,
  output logic                          acc_ren,
  output logic [6:0]                    acc_raddr,
  input  logic [63:0]                   acc_rdata,
  output logic                          acc_wen,
  output logic [6:0]                    acc_waddr,
  output logic [63:0]                   acc_wdata,
  output logic [63:0]                   acc_wmask,
  output logic [6:0]                    pos_addr,
  input  logic [9:0]                    pos_data,
  output logic                          pos_wen,
  output logic [6:0]                    pos_label,
  output logic [9:0]                    pos_cell,
  output logic                          live_wen,
  output logic [6:0]                    live_label,
  output logic [29:0]                   live_data,
  output logic                          stall_arb,
  output logic                          idle
);

  import tcc_pkg::*;

  localparam int LABELS = 128;

  // one step of the centroid division: {quotient bit, remainder}
  function automatic logic [25:0] div_step(input logic [24:0] rem, input logic next_bit, input logic [24:0] divisor);
    logic [25:0] widened;
    logic [24:0] left;
    widened = {rem, next_bit};
    left = widened[24:0] - divisor;
    if (widened >= {1'b0, divisor}) begin
      return {1'b1, left};
    end
    return {1'b0, widened[24:0]};
  endfunction

  // centroid from the quotient, held within 0 to 127
  function automatic logic [6:0] place(input logic [4:0] origin, input logic negative, input logic [4:0] quotient, input logic empty);
    logic [8:0] offset;
    logic [8:0] sum;
    logic [6:0] result;
    if (negative) begin
      offset = 9'd0 - {4'b0, quotient};
    end else begin
      offset = {4'b0, quotient};
    end
    sum = {2'b0, origin, 2'b00} + offset;
    if (empty) begin
      result = {origin, 2'b00};
    end else if (sum[8]) begin
      result = 7'd0;
    end else if (sum[7]) begin
      result = 7'd127;
    end else begin
      result = sum[6:0];
    end
    return result;
  endfunction

  logic run;
  logic take_wb;
  logic take_upd;
  logic take_app;
  logic take_res;
  logic res_sel;
  logic take_start;

  assign run = ~stall;
  assign take_wb = wb_valid & run;
  assign take_upd = (|upd_valid) & run;
  assign take_app = (|app_valid) & run;
  assign take_res = (|res_valid) & run;
  assign res_sel = ~res_valid[0];
  assign take_start = region_start & run;

  // Bank write-back

  logic wb_clk;

  tcc_clock_gate u_gate_wb (.clk(clk), .en(take_wb | rst), .test_en(test_en), .gclk(wb_clk));

  always_ff @(posedge clk) begin
    if (rst) begin
      bwen <= 1'b0;
    end else begin
      bwen <= take_wb;
    end
  end

  always_ff @(posedge wb_clk) begin
    bwaddr <= wb_addr;
    bwdata <= wb_data;
  end

  assign bwmask = '1;

  // Update queue
  // A slot holds one group from the lane array or both entries of one sharing
  // result. Its mask marks the entries still to be popped, lowest position
  // first.

  logic [7:0]       update_push_mask;
  logic [7:0][59:0] update_push_entry;
  logic             update_push;
  logic [1:0][7:0]  update_mask;
  logic [1:0][7:0]  update_mask_next;
  logic [7:0][59:0] update_entry [2];
  logic             update_head;
  logic             update_tail;
  logic [1:0][7:0]  update_pick;
  logic             update_pop;
  logic [59:0]      update_popped;

  assign update_push = take_upd | take_res;
  assign update_push_mask = take_upd ? upd_valid : 8'b0000_0011;

  always_comb begin
    for (int position = 0; position < 8; position++) begin
      update_push_entry[position] = upd[position];
    end
    if (!take_upd) begin
      update_push_entry[0] = res_upd[res_sel][0];
      update_push_entry[1] = res_upd[res_sel][1];
    end
  end

  for (genvar slot = 0; slot < 2; slot++) begin : g_update
    logic             slot_clk;
    logic [7:0][59:0] data;

    tcc_clock_gate u_gate (.clk(clk), .en((update_push & (update_tail == slot)) | rst), .test_en(test_en), .gclk(slot_clk));

    always_ff @(posedge slot_clk) begin
      data <= update_push_entry;
    end

    assign update_entry[slot] = data;
    assign update_pick[slot] = (update_head == slot) ? update_mask[slot] & (~update_mask[slot] + 8'd1) : 8'd0;
  end

  assign update_pop = |update_pick;

  always_comb begin
    update_popped = '0;
    for (int slot = 0; slot < 2; slot++) begin
      for (int position = 0; position < 8; position++) begin
        if (update_pick[slot][position]) begin
          update_popped = update_popped | update_entry[slot][position];
        end
      end
    end
  end

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      if (update_push && update_tail == 1'(slot)) begin
        update_mask_next[slot] = update_push_mask;
      end else begin
        update_mask_next[slot] = update_mask[slot] & ~update_pick[slot];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      update_mask <= '0;
      update_head <= 1'b0;
      update_tail <= 1'b0;
    end else begin
      update_mask <= update_mask_next;
      update_tail <= update_tail ^ update_push;
      update_head <= update_head ^ (update_pop & (update_mask_next[update_head] == 8'd0));
    end
  end

  // Append queue

  logic [1:0][7:0]  append_mask;
  logic [1:0][7:0]  append_mask_next;
  logic [7:0][63:0] append_entry [2];
  logic             append_head;
  logic             append_tail;
  logic [1:0][7:0]  append_pick;
  logic             append_pop;
  logic [63:0]      append_popped;
  logic [6:0]       append_count;

  // a sharing result's record write goes first
  for (genvar slot = 0; slot < 2; slot++) begin : g_append
    logic             slot_clk;
    logic [7:0][63:0] data;

    tcc_clock_gate u_gate (.clk(clk), .en((take_app & (append_tail == slot)) | rst), .test_en(test_en), .gclk(slot_clk));

    always_ff @(posedge slot_clk) begin
      data <= app;
    end

    assign append_entry[slot] = data;
    assign append_pick[slot] = (append_head == slot && !take_res) ? append_mask[slot] & (~append_mask[slot] + 8'd1) : 8'd0;
  end

  assign append_pop = |append_pick;

  always_comb begin
    append_popped = '0;
    for (int slot = 0; slot < 2; slot++) begin
      for (int position = 0; position < 8; position++) begin
        if (append_pick[slot][position]) begin
          append_popped = append_popped | append_entry[slot][position];
        end
      end
    end
  end

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      if (take_app && append_tail == 1'(slot)) begin
        append_mask_next[slot] = app_valid;
      end else begin
        append_mask_next[slot] = append_mask[slot] & ~append_pick[slot];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      append_mask <= '0;
      append_head <= 1'b0;
      append_tail <= 1'b0;
      append_count <= '0;
    end else begin
      append_mask <= append_mask_next;
      append_tail <= append_tail ^ take_app;
      append_head <= append_head ^ (append_pop & (append_mask_next[append_head] == 8'd0));
      if (take_start) begin
        append_count <= '0;
      end else begin
        append_count <= append_count + {6'b0, append_pop};
      end
    end
  end

  // Record store write

  logic rec_clk;

  tcc_clock_gate u_gate_rec (.clk(clk), .en(take_res | append_pop | rst), .test_en(test_en), .gclk(rec_clk));

  always_ff @(posedge clk) begin
    if (rst) begin
      rec_wen <= 1'b0;
    end else begin
      rec_wen <= take_res | append_pop;
    end
  end

  always_ff @(posedge rec_clk) begin
    if (take_res) begin
      rec_waddr <= res_index[res_sel];
      rec_wdata <= res_record[res_sel];
    end else begin
      rec_waddr <= append_count;
      rec_wdata <= append_popped;
    end
  end

  assign rec_wmask = '1;

  // Stall: a queue will hold two groups after this edge

  always_ff @(posedge clk) begin
    if (rst) begin
      stall_arb <= 1'b0;
    end else begin
      stall_arb <= ((|update_mask_next[0]) & (|update_mask_next[1])) | ((|append_mask_next[0]) & (|append_mask_next[1]));
    end
  end

  // Accumulator pipeline, pop stage: maxima address, store read, upper moments

  logic  u_valid;
  upd_t  u_entry;
  logic  u_clk;

  tcc_clock_gate u_gate_u (.clk(clk), .en(update_pop | rst), .test_en(test_en), .gclk(u_clk));

  always_ff @(posedge u_clk) begin
    u_entry <= update_popped;
  end

  logic [13:0] upper [LABELS];
  logic [4:0]  ref_eta;
  logic [4:0]  ref_phi;
  logic [4:0]  max_eta;
  logic [4:0]  max_phi;

  assign pos_addr = u_entry.label;
  assign pos_wen = u_valid & u_entry.init;
  assign pos_label = u_entry.label;
  assign pos_cell = u_entry.addr;
  assign acc_ren = u_valid & ~u_entry.init;
  assign acc_raddr = u_entry.label;
  assign ref_eta = u_entry.addr[9:5];
  assign ref_phi = u_entry.addr[4:0];
  assign max_eta = u_entry.init ? ref_eta : pos_data[9:5];
  assign max_phi = u_entry.init ? ref_phi : pos_data[4:0];

  logic        p_valid;
  logic        p_init;
  logic [6:0]  p_label;
  logic [19:0] p_energy;
  logic [21:0] p_mphi;
  logic [5:0]  p_off_eta;
  logic [5:0]  p_off_phi;
  logic [4:0]  p_max_eta;
  logic [4:0]  p_max_phi;
  logic [13:0] p_upper;
  logic        p_clk;

  tcc_clock_gate u_gate_p (.clk(clk), .en(u_valid | rst), .test_en(test_en), .gclk(p_clk));

  always_ff @(posedge p_clk) begin
    p_init <= u_entry.init;
    p_label <= u_entry.label;
    p_energy <= u_entry.energy;
    p_mphi <= u_entry.mphi;
    p_off_eta <= {1'b0, ref_eta} - {1'b0, max_eta};
    p_off_phi <= {1'b0, ref_phi} - {1'b0, max_phi};
    p_max_eta <= max_eta;
    p_max_phi <= max_phi;
    p_upper <= upper[u_entry.label];
  end

  // Product stage, store data arrives

  logic        q_valid;
  logic        q_init;
  logic [6:0]  q_label;
  logic [19:0] q_energy;
  logic [21:0] q_mphi;
  logic [25:0] q_prod_eta;
  logic [25:0] q_prod_phi;
  logic [4:0]  q_max_eta;
  logic [4:0]  q_max_phi;
  logic [23:0] q_sum;
  logic [26:0] q_meta;
  logic [26:0] q_mphi_sum;
  logic [2:0]  q_forward;
  logic        q_clk;

  logic        r_valid;
  logic [6:0]  r_label;
  logic [23:0] r_sum;
  logic [26:0] r_meta;
  logic [26:0] r_mphi;
  logic [4:0]  r_max_eta;
  logic [4:0]  r_max_phi;

  logic        r2_valid;
  logic [6:0]  r2_label;
  logic [23:0] r2_sum;
  logic [26:0] r2_meta;
  logic [26:0] r2_mphi;

  logic [23:0] r3_sum;
  logic [26:0] r3_meta;
  logic [26:0] r3_mphi;

  tcc_clock_gate u_gate_q (.clk(clk), .en(p_valid | rst), .test_en(test_en), .gclk(q_clk));

  always_ff @(posedge q_clk) begin
    q_init <= p_init;
    q_label <= p_label;
    q_energy <= p_energy;
    q_mphi <= p_mphi;
    q_prod_eta <= {{6{p_energy[19]}}, p_energy} * {{20{p_off_eta[5]}}, p_off_eta};
    q_prod_phi <= {{6{p_energy[19]}}, p_energy} * {{20{p_off_phi[5]}}, p_off_phi};
    q_max_eta <= p_max_eta;
    q_max_phi <= p_max_phi;
    q_sum <= acc_rdata[23:0];
    q_meta <= {p_upper[13:7], acc_rdata[43:24]};
    q_mphi_sum <= {p_upper[6:0], acc_rdata[63:44]};
    q_forward[0] <= q_valid & (q_label == p_label);
    q_forward[1] <= r_valid & (r_label == p_label);
    q_forward[2] <= r2_valid & (r2_label == p_label);
  end

  // Add stage
  // A read issued at the pop stage misses the writes of the three updates
  // ahead of it, so their results are taken from R, R2 and R3 instead.

  logic [23:0] base_sum;
  logic [26:0] base_meta;
  logic [26:0] base_mphi;
  logic [23:0] new_sum;
  logic [26:0] new_meta;
  logic [26:0] new_mphi;

  always_comb begin
    if (q_forward[0]) begin
      base_sum = r_sum;
      base_meta = r_meta;
      base_mphi = r_mphi;
    end else if (q_forward[1]) begin
      base_sum = r2_sum;
      base_meta = r2_meta;
      base_mphi = r2_mphi;
    end else if (q_forward[2]) begin
      base_sum = r3_sum;
      base_meta = r3_meta;
      base_mphi = r3_mphi;
    end else begin
      base_sum = q_sum;
      base_meta = q_meta;
      base_mphi = q_mphi_sum;
    end
  end

  always_comb begin
    if (q_init) begin
      new_sum = '0;
      new_meta = '0;
      new_mphi = '0;
    end else begin
      new_sum = base_sum + {{4{q_energy[19]}}, q_energy};
      new_meta = base_meta + {q_prod_eta[25], q_prod_eta};
      new_mphi = base_mphi + {5'b0, q_mphi} + {q_prod_phi[25], q_prod_phi};
    end
  end

  logic r_clk;

  tcc_clock_gate u_gate_r (.clk(clk), .en(q_valid | rst), .test_en(test_en), .gclk(r_clk));

  always_ff @(posedge r_clk) begin
    r_label <= q_label;
    r_sum <= new_sum;
    r_meta <= new_meta;
    r_mphi <= new_mphi;
    r_max_eta <= q_max_eta;
    r_max_phi <= q_max_phi;
  end

  // Write stage: store word and upper moments

  assign acc_wen = r_valid;
  assign acc_waddr = r_label;
  assign acc_wdata = {r_mphi[19:0], r_meta[19:0], r_sum};
  assign acc_wmask = '1;

  for (genvar label = 0; label < LABELS; label++) begin : g_upper
    logic        upper_clk;
    logic [13:0] value;

    tcc_clock_gate u_gate (.clk(clk), .en(r_valid & (r_label == label)), .test_en(test_en), .gclk(upper_clk));

    always_ff @(posedge upper_clk) begin
      value <= {r_meta[26:20], r_mphi[26:20]};
    end

    assign upper[label] = value;
  end

  logic r2_clk;
  logic r3_clk;

  tcc_clock_gate u_gate_r2 (.clk(clk), .en(r_valid | rst), .test_en(test_en), .gclk(r2_clk));
  tcc_clock_gate u_gate_r3 (.clk(clk), .en(r2_valid | rst), .test_en(test_en), .gclk(r3_clk));

  always_ff @(posedge r2_clk) begin
    r2_label <= r_label;
    r2_sum <= r_sum;
    r2_meta <= r_meta;
    r2_mphi <= r_mphi;
  end

  always_ff @(posedge r3_clk) begin
    r3_sum <= r2_sum;
    r3_meta <= r2_meta;
    r3_mphi <= r2_mphi;
  end

  // Live entry: dividends 8 * |M| + S over 2 * S

  logic        l1_valid;
  logic [6:0]  l1_label;
  logic [29:0] l1_num_eta;
  logic [29:0] l1_num_phi;
  logic        l1_neg_eta;
  logic        l1_neg_phi;
  logic [23:0] l1_sum;
  logic [4:0]  l1_max_eta;
  logic [4:0]  l1_max_phi;
  logic        l1_clk;

  tcc_clock_gate u_gate_l1 (.clk(clk), .en(r_valid | rst), .test_en(test_en), .gclk(l1_clk));

  always_ff @(posedge l1_clk) begin
    l1_label <= r_label;
    l1_num_eta <= {6'b0, r_sum} + ({r_meta, 3'b000} ^ {30{r_meta[26]}}) + {29'b0, r_meta[26]};
    l1_num_phi <= {6'b0, r_sum} + ({r_mphi, 3'b000} ^ {30{r_mphi[26]}}) + {29'b0, r_mphi[26]};
    l1_neg_eta <= r_meta[26];
    l1_neg_phi <= r_mphi[26];
    l1_sum <= r_sum;
    l1_max_eta <= r_max_eta;
    l1_max_phi <= r_max_phi;
  end

  // quotient bits 4 and 3
  logic [25:0] eta_4;
  logic [25:0] eta_3;
  logic [25:0] phi_4;
  logic [25:0] phi_3;

  assign eta_4 = div_step(l1_num_eta[29:5], l1_num_eta[4], {l1_sum, 1'b0});
  assign eta_3 = div_step(eta_4[24:0], l1_num_eta[3], {l1_sum, 1'b0});
  assign phi_4 = div_step(l1_num_phi[29:5], l1_num_phi[4], {l1_sum, 1'b0});
  assign phi_3 = div_step(phi_4[24:0], l1_num_phi[3], {l1_sum, 1'b0});

  logic        l2_valid;
  logic [6:0]  l2_label;
  logic [24:0] l2_rem_eta;
  logic [24:0] l2_rem_phi;
  logic [2:0]  l2_low_eta;
  logic [2:0]  l2_low_phi;
  logic [1:0]  l2_quotient_eta;
  logic [1:0]  l2_quotient_phi;
  logic        l2_neg_eta;
  logic        l2_neg_phi;
  logic [23:0] l2_sum;
  logic [4:0]  l2_max_eta;
  logic [4:0]  l2_max_phi;
  logic        l2_clk;

  tcc_clock_gate u_gate_l2 (.clk(clk), .en(l1_valid | rst), .test_en(test_en), .gclk(l2_clk));

  always_ff @(posedge l2_clk) begin
    l2_label <= l1_label;
    l2_rem_eta <= eta_3[24:0];
    l2_rem_phi <= phi_3[24:0];
    l2_low_eta <= l1_num_eta[2:0];
    l2_low_phi <= l1_num_phi[2:0];
    l2_quotient_eta <= {eta_4[25], eta_3[25]};
    l2_quotient_phi <= {phi_4[25], phi_3[25]};
    l2_neg_eta <= l1_neg_eta;
    l2_neg_phi <= l1_neg_phi;
    l2_sum <= l1_sum;
    l2_max_eta <= l1_max_eta;
    l2_max_phi <= l1_max_phi;
  end

  // quotient bits 2 and 1
  logic [25:0] eta_2;
  logic [25:0] eta_1;
  logic [25:0] phi_2;
  logic [25:0] phi_1;

  assign eta_2 = div_step(l2_rem_eta, l2_low_eta[2], {l2_sum, 1'b0});
  assign eta_1 = div_step(eta_2[24:0], l2_low_eta[1], {l2_sum, 1'b0});
  assign phi_2 = div_step(l2_rem_phi, l2_low_phi[2], {l2_sum, 1'b0});
  assign phi_1 = div_step(phi_2[24:0], l2_low_phi[1], {l2_sum, 1'b0});

  logic        l3_valid;
  logic [6:0]  l3_label;
  logic [24:0] l3_rem_eta;
  logic [24:0] l3_rem_phi;
  logic        l3_low_eta;
  logic        l3_low_phi;
  logic [3:0]  l3_quotient_eta;
  logic [3:0]  l3_quotient_phi;
  logic        l3_neg_eta;
  logic        l3_neg_phi;
  logic [23:0] l3_sum;
  logic [4:0]  l3_max_eta;
  logic [4:0]  l3_max_phi;
  logic        l3_clk;

  tcc_clock_gate u_gate_l3 (.clk(clk), .en(l2_valid | rst), .test_en(test_en), .gclk(l3_clk));

  always_ff @(posedge l3_clk) begin
    l3_label <= l2_label;
    l3_rem_eta <= eta_1[24:0];
    l3_rem_phi <= phi_1[24:0];
    l3_low_eta <= l2_low_eta[0];
    l3_low_phi <= l2_low_phi[0];
    l3_quotient_eta <= {l2_quotient_eta, eta_2[25], eta_1[25]};
    l3_quotient_phi <= {l2_quotient_phi, phi_2[25], phi_1[25]};
    l3_neg_eta <= l2_neg_eta;
    l3_neg_phi <= l2_neg_phi;
    l3_sum <= l2_sum;
    l3_max_eta <= l2_max_eta;
    l3_max_phi <= l2_max_phi;
  end

  // quotient bit 0, sign, centroid and the live write
  /* verilator lint_off UNUSEDSIGNAL */
  logic [25:0] eta_0;
  logic [25:0] phi_0;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        sum_zero;
  logic [15:0] energy;
  logic [6:0]  cent_eta;
  logic [6:0]  cent_phi;
  logic        lw_clk;

  assign eta_0 = div_step(l3_rem_eta, l3_low_eta, {l3_sum, 1'b0});
  assign phi_0 = div_step(l3_rem_phi, l3_low_phi, {l3_sum, 1'b0});
  assign sum_zero = l3_sum == 24'd0;
  assign cent_eta = place(l3_max_eta, l3_neg_eta, {l3_quotient_eta, eta_0[25]}, sum_zero);
  assign cent_phi = place(l3_max_phi, l3_neg_phi, {l3_quotient_phi, phi_0[25]}, sum_zero);
  assign energy = (l3_sum[23:16] != 8'd0) ? 16'hffff : l3_sum[15:0];

  tcc_clock_gate u_gate_lw (.clk(clk), .en(l3_valid | rst), .test_en(test_en), .gclk(lw_clk));

  always_ff @(posedge lw_clk) begin
    live_label <= l3_label;
    live_data <= {cent_phi, cent_eta, energy};
  end

  // Pipeline valids

  always_ff @(posedge clk) begin
    if (rst) begin
      u_valid <= 1'b0;
      p_valid <= 1'b0;
      q_valid <= 1'b0;
      r_valid <= 1'b0;
      r2_valid <= 1'b0;
      l1_valid <= 1'b0;
      l2_valid <= 1'b0;
      l3_valid <= 1'b0;
      live_wen <= 1'b0;
    end else begin
      u_valid <= update_pop;
      p_valid <= u_valid;
      q_valid <= p_valid;
      r_valid <= q_valid;
      r2_valid <= r_valid;
      l1_valid <= r_valid;
      l2_valid <= l1_valid;
      l3_valid <= l2_valid;
      live_wen <= l3_valid;
    end
  end

  assign idle = ~(|update_mask) & ~(|append_mask) & ~u_valid & ~p_valid & ~q_valid & ~r_valid & ~l1_valid & ~l2_valid & ~l3_valid & ~live_wen & ~bwen & ~rec_wen;

  // At most one producer group is taken in a cycle, because the lane array
  // and the sharing units work in different phases and the two sharing units
  // finish their records in different cycles. A group is pushed only into an
  // empty slot.
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(take_upd && take_res));
      assert (!(res_valid[0] && res_valid[1]));
      assert (!(take_app && take_res));
      assert (!(update_push && (|update_mask[update_tail])));
      assert (!(take_app && (|append_mask[append_tail])));
    end
  end

endmodule
