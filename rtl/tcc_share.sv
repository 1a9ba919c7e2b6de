// Sharing unit. A record comes in every second cycle at most, its two cluster
// entries are read from the snapshot one after the other, and both go down one
// distance pipeline a cycle apart. The two distances then meet to give the
// ratio, the weights come out of a two-bit-a-stage restoring divider, and the
// last two stages form the share deltas and the record with its new weights.
// The record itself waits in a small payload FIFO while its weights are made.
module tcc_share (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    test_en,
  input  logic                    stall,
  input  logic                    issue,
  input  logic [6:0]              index,
  input  logic [63:0]             record,
  output logic [6:0]              snap_addr,
  input  logic [29:0]             snap_data,
  output logic                    res_valid,
  output tcc_pkg::upd_t [1:0]     res_upd,
  output logic [6:0]              res_index,
  output logic [63:0]             res_record,
  output logic                    busy
);

  import tcc_pkg::*;

  // Eight payload slots are enough because a record spends 16 cycles between
  // its write at capture and its last read at the weight stage, and records
  // are at least two cycles apart.
  localparam int SLOTS = 8;

  function automatic logic [10:0] exp_ratio(input logic [7:0] gap);
    logic [10:0] value;
    case (gap)
      8'd0: value = 11'd1024;
      8'd1: value = 11'd797;
      8'd2: value = 11'd621;
      8'd3: value = 11'd484;
      8'd4: value = 11'd377;
      8'd5: value = 11'd293;
      8'd6: value = 11'd228;
      8'd7: value = 11'd178;
      8'd8: value = 11'd139;
      8'd9: value = 11'd108;
      8'd10: value = 11'd84;
      8'd11: value = 11'd65;
      8'd12: value = 11'd51;
      8'd13: value = 11'd40;
      8'd14: value = 11'd31;
      8'd15: value = 11'd24;
      8'd16: value = 11'd19;
      8'd17: value = 11'd15;
      8'd18: value = 11'd11;
      8'd19: value = 11'd9;
      8'd20: value = 11'd7;
      8'd21: value = 11'd5;
      8'd22: value = 11'd4;
      8'd23: value = 11'd3;
      8'd24: value = 11'd3;
      8'd25: value = 11'd2;
      8'd26: value = 11'd2;
      8'd27: value = 11'd1;
      8'd28: value = 11'd1;
      8'd29: value = 11'd1;
      8'd30: value = 11'd1;
      default: value = 11'd0;
    endcase
    return value;
  endfunction

  // one step of the square root: {remainder, root}
  function automatic logic [16:0] root_step(input logic [8:0] rem, input logic [7:0] root, input logic [1:0] pair);
    logic [10:0] widened;
    logic [10:0] trial;
    logic [8:0]  left;
    widened = {rem, pair};
    trial = {1'b0, root, 2'b01};
    left = widened[8:0] - trial[8:0];
    if (widened >= trial) begin
      return {left, root[6:0], 1'b1};
    end
    return {widened[8:0], root[6:0], 1'b0};
  endfunction

  // one step of the division: {quotient bit, remainder}
  function automatic logic [28:0] div_step(input logic [27:0] rem, input logic next_bit, input logic [27:0] divisor);
    logic [28:0] widened;
    logic [27:0] left;
    widened = {rem, next_bit};
    left = widened[27:0] - divisor;
    if (widened >= {1'b0, divisor}) begin
      return {1'b1, left};
    end
    return {1'b0, widened[27:0]};
  endfunction

  function automatic logic [6:0] abs_diff(input logic [6:0] a, input logic [6:0] b);
    logic [6:0] diff;
    if (a >= b) begin
      diff = a - b;
    end else begin
      diff = b - a;
    end
    return diff;
  endfunction

  logic run;
  assign run = ~stall;

  // Control registers

  logic ctl_clk;

  logic       issued;
  logic [6:0] issued_index;
  logic       read_a;
  logic       read_b;
  logic [6:0] read_label;
  logic       x_valid;
  logic       x_first;
  logic       g1_valid;
  logic       g1_first;
  logic       g2_valid;
  logic       g2_first;
  logic       g3_valid;
  logic       g3_first;
  logic       c_valid;
  logic       m1_valid;
  logic       m2_valid;
  logic [6:1] dv_valid;
  logic       w_valid;
  logic       s_valid;
  logic [2:0] write_slot;
  logic [2:0] read_slot;

  logic [6:0] label_b;
  logic [9:0] record_cell;

  tcc_clock_gate u_gate_ctl (.clk(clk), .en(run | rst), .test_en(test_en), .gclk(ctl_clk));

  always_ff @(posedge ctl_clk) begin
    if (rst) begin
      issued <= 1'b0;
      read_a <= 1'b0;
      read_b <= 1'b0;
      x_valid <= 1'b0;
      x_first <= 1'b0;
      g1_valid <= 1'b0;
      g1_first <= 1'b0;
      g2_valid <= 1'b0;
      g2_first <= 1'b0;
      g3_valid <= 1'b0;
      g3_first <= 1'b0;
      c_valid <= 1'b0;
      m1_valid <= 1'b0;
      m2_valid <= 1'b0;
      dv_valid <= '0;
      w_valid <= 1'b0;
      s_valid <= 1'b0;
      res_valid <= 1'b0;
      write_slot <= '0;
      read_slot <= '0;
    end else begin
      issued <= issue;
      read_a <= issued;
      read_b <= read_a;
      x_valid <= read_a | read_b;
      x_first <= read_a;
      g1_valid <= x_valid;
      g1_first <= x_first;
      g2_valid <= g1_valid;
      g2_first <= g1_first;
      g3_valid <= g2_valid;
      g3_first <= g2_first;
      c_valid <= g3_valid & ~g3_first;
      m1_valid <= c_valid;
      m2_valid <= m1_valid;
      dv_valid <= {dv_valid[5:1], m2_valid};
      w_valid <= dv_valid[6];
      s_valid <= w_valid;
      res_valid <= s_valid;
      write_slot <= write_slot + {2'b0, issued};
      read_slot <= read_slot + {2'b0, dv_valid[6]};
    end
  end

  always_ff @(posedge ctl_clk) begin
    issued_index <= index;
  end

  // Snapshot reads, entry A then entry B

  always_ff @(posedge ctl_clk) begin
    if (issued) begin
      read_label <= record[R_A_LSB +: 7];
    end else begin
      read_label <= label_b;
    end
  end

  assign snap_addr = read_label;

  logic record_clk;

  tcc_clock_gate u_gate_record (.clk(clk), .en((issued & run) | rst), .test_en(test_en), .gclk(record_clk));

  always_ff @(posedge record_clk) begin
    label_b <= record[R_B_LSB +: 7];
    record_cell <= record[R_ADDR_LSB +: 10];
  end

  // Payload FIFO

  logic [70:0] payload [SLOTS];

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic        slot_clk;
    logic [70:0] data;

    tcc_clock_gate u_gate (.clk(clk), .en((issued & (write_slot == slot) & run) | rst), .test_en(test_en), .gclk(slot_clk));

    always_ff @(posedge slot_clk) begin
      data <= {issued_index, record};
    end

    assign payload[slot] = data;
  end

  // Distance pipeline, one entry a cycle

  logic [29:0] x_entry;
  logic [9:0]  x_addr;
  logic        x_clk;

  tcc_clock_gate u_gate_x (.clk(clk), .en(((read_a | read_b) & run) | rst), .test_en(test_en), .gclk(x_clk));

  always_ff @(posedge x_clk) begin
    x_entry <= snap_data;
    x_addr <= record_cell;
  end

  logic [6:0]  cell_eta;
  logic [6:0]  cell_phi;
  logic [6:0]  off_eta;
  logic [6:0]  off_phi;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [13:0] sq_eta;
  logic [13:0] sq_phi;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [13:2] g1_sq_eta;
  logic [13:2] g1_sq_phi;
  logic        g1_odd_eta;
  logic        g1_odd_phi;
  logic [15:0] g1_energy;
  logic        g1_clk;

  assign cell_eta = {x_addr[9:5], 2'b00};
  assign cell_phi = {x_addr[4:0], 2'b00};
  assign off_eta = abs_diff(cell_eta, x_entry[22:16]);
  assign off_phi = abs_diff(cell_phi, x_entry[29:23]);
  assign sq_eta = off_eta * off_eta;
  assign sq_phi = off_phi * off_phi;

  tcc_clock_gate u_gate_g1 (.clk(clk), .en((x_valid & run) | rst), .test_en(test_en), .gclk(g1_clk));

  // bit 1 of a square is always zero and bit 0 is the root's bit 0
  always_ff @(posedge g1_clk) begin
    g1_sq_eta <= sq_eta[13:2];
    g1_sq_phi <= sq_phi[13:2];
    g1_odd_eta <= off_eta[0];
    g1_odd_phi <= off_phi[0];
    g1_energy <= x_entry[15:0];
  end

  // square root, upper four result bits
  logic [15:0] dist_sq;
  logic [16:0] root_hi_3;
  logic [16:0] root_hi_2;
  logic [16:0] root_hi_1;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [16:0] root_hi_0;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0]  g2_root;
  logic [4:0]  g2_rem;
  logic [7:0]  g2_low;
  logic [15:0] g2_energy;
  logic        g2_clk;

  assign dist_sq = {2'b0, g1_sq_eta, 1'b0, g1_odd_eta} + {2'b0, g1_sq_phi, 1'b0, g1_odd_phi};
  assign root_hi_3 = root_step(9'd0, 8'd0, dist_sq[15:14]);
  assign root_hi_2 = root_step(root_hi_3[16:8], root_hi_3[7:0], dist_sq[13:12]);
  assign root_hi_1 = root_step(root_hi_2[16:8], root_hi_2[7:0], dist_sq[11:10]);
  assign root_hi_0 = root_step(root_hi_1[16:8], root_hi_1[7:0], dist_sq[9:8]);

  tcc_clock_gate u_gate_g2 (.clk(clk), .en((g1_valid & run) | rst), .test_en(test_en), .gclk(g2_clk));

  always_ff @(posedge g2_clk) begin
    g2_root <= root_hi_0[3:0];
    g2_rem <= root_hi_0[12:8];
    g2_low <= dist_sq[7:0];
    g2_energy <= g1_energy;
  end

  // square root, lower four result bits
  logic [16:0] root_lo_3;
  logic [16:0] root_lo_2;
  logic [16:0] root_lo_1;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [16:0] root_lo_0;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0]  g3_dist;
  logic [15:0] g3_energy;
  logic        g3_clk;

  assign root_lo_3 = root_step({4'b0, g2_rem}, {4'b0, g2_root}, g2_low[7:6]);
  assign root_lo_2 = root_step(root_lo_3[16:8], root_lo_3[7:0], g2_low[5:4]);
  assign root_lo_1 = root_step(root_lo_2[16:8], root_lo_2[7:0], g2_low[3:2]);
  assign root_lo_0 = root_step(root_lo_1[16:8], root_lo_1[7:0], g2_low[1:0]);

  tcc_clock_gate u_gate_g3 (.clk(clk), .en((g2_valid & run) | rst), .test_en(test_en), .gclk(g3_clk));

  always_ff @(posedge g3_clk) begin
    g3_dist <= root_lo_0[7:0];
    g3_energy <= g2_energy;
  end

  // entry A waits here for entry B
  logic [7:0]  a_dist;
  logic [15:0] a_energy;
  logic        a_clk;

  tcc_clock_gate u_gate_a (.clk(clk), .en((g3_valid & g3_first & run) | rst), .test_en(test_en), .gclk(a_clk));

  always_ff @(posedge a_clk) begin
    a_dist <= g3_dist;
    a_energy <= g3_energy;
  end

  // Nearer cluster and ratio

  logic        a_near;
  logic [7:0]  gap;
  logic        c_anear;
  logic [10:0] c_ratio;
  logic [15:0] c_near;
  logic [15:0] c_far;
  logic        c_clk;

  assign a_near = a_dist <= g3_dist;
  assign gap = a_near ? g3_dist - a_dist : a_dist - g3_dist;

  tcc_clock_gate u_gate_c (.clk(clk), .en((g3_valid & ~g3_first & run) | rst), .test_en(test_en), .gclk(c_clk));

  always_ff @(posedge c_clk) begin
    c_anear <= a_near;
    c_ratio <= exp_ratio(gap);
    c_near <= a_near ? a_energy : g3_energy;
    c_far <= a_near ? g3_energy : a_energy;
  end

  // ratio times the far energy, in two halves
  logic [21:0] m1_low;
  logic [20:0] m1_high;
  logic [15:0] m1_near;
  logic        m1_anear;
  logic        m1_clk;

  tcc_clock_gate u_gate_m1 (.clk(clk), .en((c_valid & run) | rst), .test_en(test_en), .gclk(m1_clk));

  always_ff @(posedge m1_clk) begin
    m1_low <= c_ratio[5:0] * c_far;
    m1_high <= c_ratio[10:6] * c_far;
    m1_near <= c_near;
    m1_anear <= c_anear;
  end

  // denominator and the top of the dividend
  logic [26:0] den;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [39:0] num;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [27:0] m2_rem;
  logic [26:0] m2_den;
  logic        m2_anear;
  logic        m2_clk;

  assign den = {1'b0, m1_near, 10'b0} + {m1_high, 6'b0} + {5'b0, m1_low};
  assign num = {1'b0, m1_near, 23'b0} + {14'b0, m1_near, 10'b0} + {13'b0, m1_high, 6'b0} + {18'b0, m1_low};

  tcc_clock_gate u_gate_m2 (.clk(clk), .en((m1_valid & run) | rst), .test_en(test_en), .gclk(m2_clk));

  always_ff @(posedge m2_clk) begin
    m2_rem <= {1'b0, num[39:13]};
    m2_den <= den;
    m2_anear <= m1_anear;
  end

  // Divider, dividend over 2 * den
  // The dividend's low 13 bits are those of den, because the dividend is
  // En * 2^23 plus den, so they are taken from den instead of being carried.

  logic [28:0] dv1_hi;
  logic [28:0] dv1_lo;
  logic [27:0] dv1_rem;
  logic [26:0] dv1_den;
  logic [1:0]  dv1_quotient;
  logic        dv1_anear;
  logic        dv1_clk;

  assign dv1_hi = div_step(m2_rem, m2_den[12], {m2_den, 1'b0});
  assign dv1_lo = div_step(dv1_hi[27:0], m2_den[11], {m2_den, 1'b0});

  tcc_clock_gate u_gate_dv1 (.clk(clk), .en((m2_valid & run) | rst), .test_en(test_en), .gclk(dv1_clk));

  always_ff @(posedge dv1_clk) begin
    dv1_rem <= dv1_lo[27:0];
    dv1_den <= m2_den;
    dv1_quotient <= {dv1_hi[28], dv1_lo[28]};
    dv1_anear <= m2_anear;
  end

  logic [28:0] dv2_hi;
  logic [28:0] dv2_lo;
  logic [27:0] dv2_rem;
  logic [26:0] dv2_den;
  logic [3:0]  dv2_quotient;
  logic        dv2_anear;
  logic        dv2_clk;

  assign dv2_hi = div_step(dv1_rem, dv1_den[10], {dv1_den, 1'b0});
  assign dv2_lo = div_step(dv2_hi[27:0], dv1_den[9], {dv1_den, 1'b0});

  tcc_clock_gate u_gate_dv2 (.clk(clk), .en((dv_valid[1] & run) | rst), .test_en(test_en), .gclk(dv2_clk));

  always_ff @(posedge dv2_clk) begin
    dv2_rem <= dv2_lo[27:0];
    dv2_den <= dv1_den;
    dv2_quotient <= {dv1_quotient, dv2_hi[28], dv2_lo[28]};
    dv2_anear <= dv1_anear;
  end

  logic [28:0] dv3_hi;
  logic [28:0] dv3_lo;
  logic [27:0] dv3_rem;
  logic [26:0] dv3_den;
  logic [5:0]  dv3_quotient;
  logic        dv3_anear;
  logic        dv3_clk;

  assign dv3_hi = div_step(dv2_rem, dv2_den[8], {dv2_den, 1'b0});
  assign dv3_lo = div_step(dv3_hi[27:0], dv2_den[7], {dv2_den, 1'b0});

  tcc_clock_gate u_gate_dv3 (.clk(clk), .en((dv_valid[2] & run) | rst), .test_en(test_en), .gclk(dv3_clk));

  always_ff @(posedge dv3_clk) begin
    dv3_rem <= dv3_lo[27:0];
    dv3_den <= dv2_den;
    dv3_quotient <= {dv2_quotient, dv3_hi[28], dv3_lo[28]};
    dv3_anear <= dv2_anear;
  end

  logic [28:0] dv4_hi;
  logic [28:0] dv4_lo;
  logic [27:0] dv4_rem;
  logic [26:0] dv4_den;
  logic [7:0]  dv4_quotient;
  logic        dv4_anear;
  logic        dv4_clk;

  assign dv4_hi = div_step(dv3_rem, dv3_den[6], {dv3_den, 1'b0});
  assign dv4_lo = div_step(dv4_hi[27:0], dv3_den[5], {dv3_den, 1'b0});

  tcc_clock_gate u_gate_dv4 (.clk(clk), .en((dv_valid[3] & run) | rst), .test_en(test_en), .gclk(dv4_clk));

  always_ff @(posedge dv4_clk) begin
    dv4_rem <= dv4_lo[27:0];
    dv4_den <= dv3_den;
    dv4_quotient <= {dv3_quotient, dv4_hi[28], dv4_lo[28]};
    dv4_anear <= dv3_anear;
  end

  logic [28:0] dv5_hi;
  logic [28:0] dv5_lo;
  logic [27:0] dv5_rem;
  logic [26:0] dv5_den;
  logic [9:0]  dv5_quotient;
  logic        dv5_anear;
  logic        dv5_clk;

  assign dv5_hi = div_step(dv4_rem, dv4_den[4], {dv4_den, 1'b0});
  assign dv5_lo = div_step(dv5_hi[27:0], dv4_den[3], {dv4_den, 1'b0});

  tcc_clock_gate u_gate_dv5 (.clk(clk), .en((dv_valid[4] & run) | rst), .test_en(test_en), .gclk(dv5_clk));

  always_ff @(posedge dv5_clk) begin
    dv5_rem <= dv5_lo[27:0];
    dv5_den <= dv4_den;
    dv5_quotient <= {dv4_quotient, dv5_hi[28], dv5_lo[28]};
    dv5_anear <= dv4_anear;
  end

  logic [28:0] dv6_hi;
  logic [28:0] dv6_lo;
  logic [27:0] dv6_rem;
  logic [26:0] dv6_den;
  logic [11:0] dv6_quotient;
  logic        dv6_anear;
  logic        dv6_clk;

  assign dv6_hi = div_step(dv5_rem, dv5_den[2], {dv5_den, 1'b0});
  assign dv6_lo = div_step(dv6_hi[27:0], dv5_den[1], {dv5_den, 1'b0});

  tcc_clock_gate u_gate_dv6 (.clk(clk), .en((dv_valid[5] & run) | rst), .test_en(test_en), .gclk(dv6_clk));

  always_ff @(posedge dv6_clk) begin
    dv6_rem <= dv6_lo[27:0];
    dv6_den <= dv5_den;
    dv6_quotient <= {dv5_quotient, dv6_hi[28], dv6_lo[28]};
    dv6_anear <= dv5_anear;
  end

  // Weights

  /* verilator lint_off UNUSEDSIGNAL */
  logic [28:0] dv7;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [12:0] quotient;
  logic [11:0] w_near;
  logic [11:0] w_far;
  logic [11:0] w_a;
  logic [11:0] w_b;
  logic [15:0] energy;
  logic [11:0] old_a;
  logic [11:0] old_b;
  logic [2:0]  w_slot;
  logic        w_clk;

  assign dv7 = div_step(dv6_rem, dv6_den[0], {dv6_den, 1'b0});
  assign quotient = {dv6_quotient, dv7[28]};
  assign w_near = quotient[12] ? 12'hfff : quotient[11:0];
  assign w_far = (w_near == 12'd0) ? 12'hfff : 12'd0 - w_near;

  tcc_clock_gate u_gate_w (.clk(clk), .en((dv_valid[6] & run) | rst), .test_en(test_en), .gclk(w_clk));

  always_ff @(posedge w_clk) begin
    w_a <= dv6_anear ? w_near : w_far;
    w_b <= dv6_anear ? w_far : w_near;
    energy <= payload[read_slot][R_E_LSB +: 16];
    old_a <= payload[read_slot][R_WA_LSB +: 12];
    old_b <= payload[read_slot][R_WB_LSB +: 12];
    w_slot <= read_slot;
  end

  // Shares, new and old, as split products

  /* verilator lint_off UNUSEDSIGNAL */
  logic [21:0] new_a_low;
  logic [21:0] new_b_low;
  logic [21:0] old_a_low;
  logic [21:0] old_b_low;
  /* verilator lint_on UNUSEDSIGNAL */

  assign new_a_low = energy * w_a[5:0];
  assign new_b_low = energy * w_b[5:0];
  assign old_a_low = energy * old_a[5:0];
  assign old_b_low = energy * old_b[5:0];

  logic [15:0] s_new_a_low;
  logic [21:0] s_new_a_high;
  logic [15:0] s_new_b_low;
  logic [21:0] s_new_b_high;
  logic [15:0] s_old_a_low;
  logic [21:0] s_old_a_high;
  logic [15:0] s_old_b_low;
  logic [21:0] s_old_b_high;
  logic [11:0] s_w_a;
  logic [11:0] s_w_b;
  logic [6:0]  s_index;
  logic [15:0] s_energy;
  logic [23:0] s_cell;
  logic        s_clk;

  tcc_clock_gate u_gate_s (.clk(clk), .en((w_valid & run) | rst), .test_en(test_en), .gclk(s_clk));

  // The low products' bits 5:0 never carry into the share, so they are dropped.
  always_ff @(posedge s_clk) begin
    s_new_a_low <= new_a_low[21:6];
    s_new_a_high <= energy * w_a[11:6];
    s_new_b_low <= new_b_low[21:6];
    s_new_b_high <= energy * w_b[11:6];
    s_old_a_low <= old_a_low[21:6];
    s_old_a_high <= energy * old_a[11:6];
    s_old_b_low <= old_b_low[21:6];
    s_old_b_high <= energy * old_b[11:6];
    s_w_a <= w_a;
    s_w_b <= w_b;
    s_index <= payload[w_slot][70:64];
    s_energy <= energy;
    s_cell <= payload[w_slot][23:0];
  end

  // Share deltas and results

  /* verilator lint_off UNUSEDSIGNAL */
  logic [21:0] sum_new_a;
  logic [21:0] sum_new_b;
  logic [21:0] sum_old_a;
  logic [21:0] sum_old_b;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [16:0] delta_a;
  logic [16:0] delta_b;

  assign sum_new_a = {6'b0, s_new_a_low} + s_new_a_high;
  assign sum_new_b = {6'b0, s_new_b_low} + s_new_b_high;
  assign sum_old_a = {6'b0, s_old_a_low} + s_old_a_high;
  assign sum_old_b = {6'b0, s_old_b_low} + s_old_b_high;
  assign delta_a = {1'b0, sum_new_a[21:6]} - {1'b0, sum_old_a[21:6]};
  assign delta_b = {1'b0, sum_new_b[21:6]} - {1'b0, sum_old_b[21:6]};

  logic [16:0] out_delta_a;
  logic [16:0] out_delta_b;
  logic        out_clk;

  tcc_clock_gate u_gate_out (.clk(clk), .en((s_valid & run) | rst), .test_en(test_en), .gclk(out_clk));

  always_ff @(posedge out_clk) begin
    out_delta_a <= delta_a;
    out_delta_b <= delta_b;
    res_index <= s_index;
    res_record <= {s_energy, s_w_b, s_w_a, s_cell};
  end

  assign res_upd[0].init = 1'b0;
  assign res_upd[0].label = res_record[R_A_LSB +: 7];
  assign res_upd[0].addr = res_record[R_ADDR_LSB +: 10];
  assign res_upd[0].energy = {{3{out_delta_a[16]}}, out_delta_a};
  assign res_upd[0].mphi = '0;
  assign res_upd[1].init = 1'b0;
  assign res_upd[1].label = res_record[R_B_LSB +: 7];
  assign res_upd[1].addr = res_record[R_ADDR_LSB +: 10];
  assign res_upd[1].energy = {{3{out_delta_b[16]}}, out_delta_b};
  assign res_upd[1].mphi = '0;

  assign busy = issued | read_a | read_b | x_valid | g1_valid | g2_valid | g3_valid | c_valid | m1_valid | m2_valid | (|dv_valid) | w_valid | s_valid | res_valid;

  // Records must come at least two cycles apart: the snapshot port is
  // shared by the two reads of one record and the FIFO depth rests on it.
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(issued && read_a));
    end
  end

endmodule
