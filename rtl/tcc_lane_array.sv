// Lane array. We read a group of eight cells every second cycle into a window
// of eleven groups, which gives the group in the middle slot its rows above
// and below as they stood at the start of the sweep. Four lanes compute the
// even positions in the group's first cycle and the odd ones in its second,
// after the window's three middle rows have moved one position west. The
// central part takes the held first half with the second, numbers maxima,
// forms records and merges each label's cells, and the group's write-back,
// updates and appends leave together.

module tcc_lane_array
  import tcc_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             test_en,
  input  logic             stall,

  input  logic             sweep_start,
  input  logic [2:0]       sweep,
  output logic             sweep_ready,
  output logic             sweep_done,
  input  logic [15:0]      ts,
  input  logic [15:0]      tg,
  input  logic [15:0]      tb,

  output logic             ren,
  output logic [6:0]       raddr,
  input  logic [3:0][63:0] rdata,

  output logic             wb_valid,
  output logic [6:0]       wb_addr,
  output logic [3:0][63:0] wb_data,
  output logic [7:0]       upd_valid,
  output upd_t [7:0]       upd,
  output logic [7:0]       app_valid,
  output logic [7:0][63:0] app,

  output logic [7:0]       nmax,
  output logic             max_ovf,
  output logic [7:0]       nrec,
  output logic             rec_ovf,
  output logic [10:0]      unreached,
  output logic [25:0]      unreached_e
);

  typedef struct packed {
    logic       valid;
    logic [2:0] sweep;
    logic [6:0] addr;
  } tag_t;

  // index of the pair (j, i), j < i, in a 28-bit vector
  function automatic int pair(input int j, input int i);
    pair = j * 7 - (j * (j - 1)) / 2 + (i - j - 1);
  endfunction

  // Clock gates
  // The central and lane clocks run every cycle. The window's group slots and
  // stage M0 take at the end of a second half, stage M1 at the end of a first
  // half. Every enable carries the stall.

  logic             busy;
  logic             half;
  logic             run;
  logic             gclk_central;
  logic             gclk_group;
  logic             gclk_sums;
  logic [LANES-1:0] gclk_lane;
  logic [LANES-1:0] gclk_slot;

  assign run = busy & ~stall;

  tcc_clock_gate u_gate_central (
    .clk     (clk),
    .en      (run | rst),
    .test_en (test_en),
    .gclk    (gclk_central)
  );

  tcc_clock_gate u_gate_group (
    .clk     (clk),
    .en      ((run & half) | rst),
    .test_en (test_en),
    .gclk    (gclk_group)
  );

  tcc_clock_gate u_gate_sums (
    .clk     (clk),
    .en      ((run & ~half) | rst),
    .test_en (test_en),
    .gclk    (gclk_sums)
  );

  for (genvar i = 0; i < LANES; i++) begin : g_gate
    tcc_clock_gate u_gate_lane (
      .clk     (clk),
      .en      (run | rst),
      .test_en (test_en),
      .gclk    (gclk_lane[i])
    );

    tcc_clock_gate u_gate_slot (
      .clk     (clk),
      .en      ((run & half) | rst),
      .test_en (test_en),
      .gclk    (gclk_slot[i])
    );
  end

  // Reader
  //
  // The half bit toggles in every cycle that the gates let through, and a
  // group address is read only in a first half. The next sweep may start in
  // the second half of the last read, because each address is written back
  // some twenty cycles after its read, long before the next sweep reads it.

  logic       read_active;
  logic [6:0] read_addr;
  logic [2:0] read_sweep;

  always_ff @(posedge gclk_central) begin
    if (rst) begin
      half <= 1'b0;
      read_active <= 1'b0;
      read_addr <= 7'd0;
      read_sweep <= 3'd0;
    end else begin
      half <= ~half;
      if (sweep_start) begin
        read_active <= 1'b1;
        read_addr <= 7'd0;
        read_sweep <= sweep;
      end else if (ren) begin
        read_addr <= read_addr + 7'd1;
        read_active <= (read_addr != 7'(GROUPS - 1));
      end
    end
  end

  assign ren = read_active & ~half;
  assign raddr = read_addr;
  assign sweep_ready = ~read_active | (ren & (read_addr == 7'(GROUPS - 1)));

  // Group tags
  // The read tag, the lanes' stages and the outputs move every cycle, the
  // window's slots and the central stage once a group.

  tag_t       read_tag;
  tag_t [5:0] slot_tag;
  tag_t       c1_tag;
  tag_t       c2_tag;
  tag_t       m0_tag;
  tag_t       m1_tag;
  logic       done_q;

  always_ff @(posedge gclk_central) begin
    if (rst) begin
      read_tag <= '0;
      c1_tag <= '0;
      c2_tag <= '0;
    end else begin
      read_tag <= '{valid: ren, sweep: read_sweep, addr: read_addr};
      c1_tag <= slot_tag[5];
      c2_tag <= c1_tag;
    end
  end

  always_ff @(posedge gclk_group) begin
    if (rst) begin
      slot_tag <= '0;
      m0_tag <= '0;
    end else begin
      slot_tag <= {slot_tag[4:0], read_tag};
      m0_tag <= c2_tag;
    end
  end

  always_ff @(posedge gclk_sums) begin
    if (rst) begin
      m1_tag <= '0;
    end else begin
      m1_tag <= m0_tag;
    end
  end

  assign busy = sweep_start | read_active | read_tag.valid
              | slot_tag[0].valid | slot_tag[1].valid | slot_tag[2].valid
              | slot_tag[3].valid | slot_tag[4].valid | slot_tag[5].valid
              | c1_tag.valid | c2_tag.valid | m0_tag.valid | m1_tag.valid
              | wb_valid | done_q;

  // Window
  //
  // Slot 0 holds the latest group read, so with group a in slot 5, slots 0 to
  // 4 hold a+5 .. a+1 and slots 6 to 9 hold a-1 .. a-4. Slots past the middle
  // keep only energy, label and LAB. The lanes read the rows in slots 1, 5 and
  // 9. At the end of a first half each of these moves one position west: its
  // position 0 goes to the row's west register, and position 7 takes position
  // 0 of the slot before it. At a group step these rows therefore stand one
  // position west, and slots 2 and 6 take them with that offset.

  logic [7:0][26:0] below;
  logic [7:0][26:0] centre;
  logic [7:0][23:0] above;
  logic [26:0]      below_next;
  logic [26:0]      centre_next;
  logic [23:0]      above_next;
  logic [26:0]      below_west;
  logic [23:0]      centre_west;
  logic [23:0]      above_west;

  for (genvar j = 0; j < CELLS_PER_GROUP; j++) begin : g_column
    localparam int SLICE = j / 2;

    logic [26:0]      first;
    logic [2:0][26:0] front;
    logic [2:0][23:0] back;
    logic [26:0]      below_tap;
    logic [26:0]      centre_tap;
    logic [23:0]      above_tap;
    logic [26:0]      below_east;
    logic [26:0]      centre_east;
    logic [23:0]      above_east;
    logic [26:0]      below_back;
    logic [23:0]      centre_back;

    // the cell east of this position once the row has moved west
    if (j == CELLS_PER_GROUP - 1) begin : g_east_end
      assign below_east = below_next;
      assign centre_east = centre_next;
      assign above_east = above_next;
    end else begin : g_east_inner
      assign below_east = below[j + 1];
      assign centre_east = centre[j + 1];
      assign above_east = above[j + 1];
    end

    if (j == 0) begin : g_west_end
      assign below_back = below_west;
      assign centre_back = centre_west;
      assign below_next = first;
      assign centre_next = front[2];
      assign above_next = back[2];
    end else begin : g_west_inner
      assign below_back = below[j - 1];
      assign centre_back = centre[j - 1][23:0];
    end

    always_ff @(posedge gclk_slot[SLICE]) begin
      first <= rdata[j / 2][32 * (j % 2) +: 27];
      front <= {front[1:0], below_back};
      back <= {back[1:0], centre_back};
    end

    always_ff @(posedge gclk_lane[SLICE]) begin
      below_tap <= half ? first : below_east;
      centre_tap <= half ? front[2] : centre_east;
      above_tap <= half ? back[2] : above_east;
    end

    assign below[j] = below_tap;
    assign centre[j] = centre_tap;
    assign above[j] = above_tap;
  end

  // West registers: position 7 of the group before, then position 0 once the
  // rows have moved.
  always_ff @(posedge gclk_lane[0]) begin
    below_west <= half ? below[6] : below[0];
    centre_west <= half ? centre[6][23:0] : centre[0][23:0];
    above_west <= half ? above[6] : above[0];
  end

  // Region edges
  // Decoded a cycle ahead: after a second half for the group about to enter
  // slot 5, after a first half for the second half of the group in slot 5.

  logic has_above;
  logic has_below;
  logic west_open;
  logic east_open;

  always_ff @(posedge gclk_central) begin
    if (half) begin
      has_above <= (slot_tag[4].addr[6:2] != 5'd0);
      has_below <= (slot_tag[4].addr[6:2] != 5'd31);
      west_open <= (slot_tag[4].addr[1:0] != 2'd0);
      east_open <= 1'b1;
    end else begin
      west_open <= 1'b1;
      east_open <= (slot_tag[5].addr[1:0] != 2'd3);
    end
  end

  // Lane slices
  // Lane i reads window positions 2i - 1 to 2i + 1 in both halves. The first
  // half's results wait one cycle in the held registers.

  logic [7:0][26:0] lane_cell;
  logic [7:0][6:0]  lane_other_label;
  logic [7:0]       lane_unreached;
  logic [7:0]       lane_peak;
  logic [7:0]       lane_shared;

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    localparam bit WEST = (i == 0);
    localparam bit EAST = (i == LANES - 1);

    logic [23:0]      north_west;
    logic [23:0]      west;
    logic [23:0]      south_west;
    logic [7:0][23:0] raw;
    logic [7:0]       present;
    logic [7:0][23:0] neighbour;
    logic [7:0][15:0] neighbour_energy;

    logic [26:0] state;
    logic        other;
    logic [6:0]  other_label;
    logic        not_labelled;
    logic        peak;
    logic        shared;

    logic [26:0] held_state;
    logic [6:0]  held_other_label;
    logic        held_unreached;
    logic        held_peak;
    logic        held_shared;

    if (WEST) begin : g_west_edge
      assign north_west = above_west;
      assign west = centre_west;
      assign south_west = below_west[23:0];
    end else begin : g_west_inner
      assign north_west = above[2 * i - 1];
      assign west = centre[2 * i - 1][23:0];
      assign south_west = below[2 * i - 1][23:0];
    end

    assign raw = {below[2 * i + 1][23:0], below[2 * i][23:0], south_west,
                  centre[2 * i + 1][23:0], west,
                  above[2 * i + 1], above[2 * i], north_west};

    // Cells outside the region read as zero. Their slots may hold groups of
    // another sweep, so the mask depends only on the address of slot 5.
    assign present[0] = has_above & (~WEST | west_open);
    assign present[1] = has_above;
    assign present[2] = has_above & (~EAST | east_open);
    assign present[3] = ~WEST | west_open;
    assign present[4] = ~EAST | east_open;
    assign present[5] = has_below & (~WEST | west_open);
    assign present[6] = has_below;
    assign present[7] = has_below & (~EAST | east_open);

    always_comb begin
      for (int k = 0; k < 8; k++) begin
        neighbour[k] = present[k] ? raw[k] : 24'd0;
        neighbour_energy[k] = neighbour[k][E_LSB +: 16];
      end
    end

    tcc_lane u_lane (
      .clk         (gclk_lane[i]),
      .sweep_c1    (slot_tag[5].sweep),
      .sweep_c2    (c1_tag.sweep),
      .ts          (ts),
      .tg          (tg),
      .tb          (tb),
      .centre      (centre[2 * i]),
      .neighbour   (neighbour),
      .new_state   (state),
      .other       (other),
      .other_label (other_label),
      .unreached   (not_labelled)
    );

    tcc_lmax u_lmax (
      .clk              (gclk_lane[i]),
      .ts               (ts),
      .energy           (centre[2 * i][E_LSB +: 16]),
      .neighbour_energy (neighbour_energy),
      .labelled         (state[F_LAB]),
      .is_max           (state[F_MAX]),
      .other            (other),
      .peak             (peak),
      .shared           (shared)
    );

    always_ff @(posedge gclk_lane[i]) begin
      held_state <= state;
      held_other_label <= other_label;
      held_unreached <= not_labelled;
      held_peak <= peak;
      held_shared <= shared;
    end

    assign lane_cell[2 * i] = held_state;
    assign lane_cell[2 * i + 1] = state;
    assign lane_other_label[2 * i] = held_other_label;
    assign lane_other_label[2 * i + 1] = other_label;
    assign lane_unreached[2 * i] = held_unreached;
    assign lane_unreached[2 * i + 1] = not_labelled;
    assign lane_peak[2 * i] = held_peak;
    assign lane_peak[2 * i + 1] = peak;
    assign lane_shared[2 * i] = held_shared;
    assign lane_shared[2 * i + 1] = shared;
  end

  // Stage M0: numbering, appends, label matching
  // Only a second half sees the whole group.

  logic             is_sweep1;
  logic             is_sweep7;
  logic [7:0]       max_count;
  logic [7:0]       rec_count;
  logic [7:0]       max_room;
  logic [7:0]       rec_room;
  logic [3:0]       max_seen;
  logic [3:0]       rec_seen;
  logic [7:0]       new_max;
  logic [7:0]       new_rec;
  logic [7:0]       max_lost;
  logic [7:0]       rec_lost;
  logic [7:0][6:0]  number;
  logic [7:0][27:0] cell_out;
  logic [7:0]       contrib;
  logic [27:0]      member;
  logic [7:0]       lead;
  logic [7:0]       not_reached;
  logic [3:0]       group_unreached;
  logic [18:0]      group_unreached_e;

  assign is_sweep1 = half & c2_tag.valid & (c2_tag.sweep == 3'd1);
  assign is_sweep7 = half & c2_tag.valid & (c2_tag.sweep == 3'd7);
  assign max_room = 8'(MAX_LABELS) - max_count;
  assign rec_room = 8'(MAX_RECORDS) - rec_count;

  // Maxima are numbered and records handed out in position order.
  always_comb begin
    max_seen = 4'd0;
    rec_seen = 4'd0;
    for (int j = 0; j < 8; j++) begin
      number[j] = max_count[6:0] + {3'd0, max_seen};
      new_max[j] = is_sweep1 & lane_peak[j] & ({4'd0, max_seen} < max_room);
      max_lost[j] = is_sweep1 & lane_peak[j] & ~new_max[j];
      max_seen = max_seen + {3'd0, is_sweep1 & lane_peak[j]};
      new_rec[j] = is_sweep7 & lane_shared[j] & ({4'd0, rec_seen} < rec_room);
      rec_lost[j] = is_sweep7 & lane_shared[j] & ~new_rec[j];
      rec_seen = rec_seen + {3'd0, is_sweep7 & lane_shared[j]};
    end
  end

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      cell_out[j] = {1'b0, lane_cell[j]};
      cell_out[j][F_SHR] = new_rec[j];
      if (new_max[j]) begin
        cell_out[j][F_MAX] = 1'b1;
        cell_out[j][F_LAB] = 1'b1;
        cell_out[j][L_LSB +: 7] = number[j];
      end
    end
  end

  // Every labelled cell without a record adds to its own label. The leftmost
  // cell of each label leads, and the cells to its right join its entry.
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      contrib[j] = is_sweep7 & lane_cell[j][F_LAB] & ~new_rec[j];
    end
    member = '0;
    for (int j = 0; j < 7; j++) begin
      for (int i = j + 1; i < 8; i++) begin
        member[pair(j, i)] = contrib[i] & (lane_cell[i][L_LSB +: 7] == lane_cell[j][L_LSB +: 7]);
      end
    end
    for (int j = 0; j < 8; j++) begin
      lead[j] = contrib[j];
      for (int i = 0; i < j; i++) begin
        lead[j] = lead[j] & ~(contrib[i] & member[pair(i, j)]);
      end
    end
  end

  // unreached seeds and growth cells
  always_comb begin
    group_unreached = 4'd0;
    group_unreached_e = 19'd0;
    for (int j = 0; j < 8; j++) begin
      not_reached[j] = is_sweep7 & lane_unreached[j];
      group_unreached = group_unreached + {3'd0, not_reached[j]};
      group_unreached_e = group_unreached_e + (not_reached[j] ? {3'd0, lane_cell[j][E_LSB +: 16]} : 19'd0);
    end
  end

  logic [7:0][27:0] m0_cell;
  logic [7:0][6:0]  m0_label_b;
  logic [7:0]       m0_new_max;
  logic [7:0]       m0_new_rec;
  logic [7:0]       m0_contrib;
  logic [7:0]       m0_lead;
  logic [27:0]      m0_member;
  logic [3:0]       m0_unreached;
  logic [18:0]      m0_unreached_e;

  logic region_start;

  assign region_start = sweep_start & (sweep == 3'd1);

  always_ff @(posedge gclk_group) begin
    m0_cell <= cell_out;
    m0_label_b <= lane_other_label;
    m0_new_max <= new_max;
    m0_new_rec <= new_rec;
    m0_contrib <= contrib;
    m0_lead <= lead;
    m0_member <= member;
    m0_unreached <= group_unreached;
    m0_unreached_e <= group_unreached_e;
  end

  // Counters take every cycle, because a region may start in either half.
  always_ff @(posedge gclk_central) begin
    if (rst | region_start) begin
      max_count <= 8'd0;
      rec_count <= 8'd0;
      max_ovf <= 1'b0;
      rec_ovf <= 1'b0;
    end else begin
      max_count <= max_count + {4'd0, count_ones(new_max)};
      rec_count <= rec_count + {4'd0, count_ones(new_rec)};
      max_ovf <= max_ovf | (|max_lost);
      rec_ovf <= rec_ovf | (|rec_lost);
    end
  end

  function automatic logic [3:0] count_ones(input logic [7:0] bits);
    count_ones = 4'd0;
    for (int k = 0; k < 8; k++) begin
      count_ones = count_ones + {3'd0, bits[k]};
    end
  endfunction

  // Stage M1: sums of the merged entries, in the first half after M0

  logic [7:0][19:0] energy_sum;
  logic [7:0][21:0] mphi_sum;
  logic [7:0][15:0] joined;

  // Masked terms are added unconditionally, so that each sum maps onto one
  // carry-save tree instead of a chain of adders.
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      for (int i = 0; i < 8; i++) begin
        if (i == j) begin
          joined[i] = m0_contrib[j] ? m0_cell[i][E_LSB +: 16] : 16'd0;
        end else if (i > j) begin
          joined[i] = m0_member[pair(j, i)] ? m0_cell[i][E_LSB +: 16] : 16'd0;
        end else begin
          joined[i] = 16'd0;
        end
      end
      energy_sum[j] = 20'd0;
      mphi_sum[j] = 22'd0;
      for (int i = j; i < 8; i++) begin
        energy_sum[j] = energy_sum[j] + {4'd0, joined[i]};
        mphi_sum[j] = mphi_sum[j] + {6'd0, joined[i]} * 22'(i - j);
      end
    end
  end

  logic [7:0][6:0]  m1_label;
  logic [7:0][6:0]  m1_label_b;
  logic [7:0][19:0] m1_energy;
  logic [7:0][21:0] m1_mphi;

  // An appended cell never leads an entry, so its energy field carries the
  // cell energy for the record instead.
  always_ff @(posedge gclk_sums) begin
    m1_label_b <= m0_label_b;
    for (int j = 0; j < 8; j++) begin
      m1_label[j] <= m0_cell[j][L_LSB +: 7];
      m1_energy[j] <= m0_new_rec[j] ? {4'd0, m0_cell[j][E_LSB +: 16]} : energy_sum[j];
      m1_mphi[j] <= mphi_sum[j];
    end
  end

  // Output
  // The group leaves in the second half after M1, write-back from M0 and
  // entries from M1, each valid for that one cycle.

  always_ff @(posedge gclk_central) begin
    if (rst) begin
      wb_valid <= 1'b0;
      upd_valid <= 8'd0;
      app_valid <= 8'd0;
      done_q <= 1'b0;
    end else begin
      wb_valid <= ~half & m0_tag.valid;
      upd_valid <= half ? 8'd0 : m0_new_max | m0_lead;
      app_valid <= half ? 8'd0 : m0_new_rec;
      done_q <= wb_valid & (wb_addr == 7'(GROUPS - 1));
    end
  end

  always_ff @(posedge gclk_central) begin
    if (rst | region_start) begin
      unreached <= 11'd0;
      unreached_e <= 26'd0;
    end else if (~half) begin
      unreached <= unreached + {7'd0, m0_unreached};
      unreached_e <= unreached_e + {7'd0, m0_unreached_e};
    end
  end

  assign sweep_done = done_q;

  assign wb_addr = m0_tag.addr;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      wb_data[b] = {4'd0, m0_cell[2*b+1], 4'd0, m0_cell[2*b]};
    end
  end

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      upd[j].init = (m1_tag.sweep == 3'd1);
      upd[j].label = m1_label[j];
      upd[j].addr = {m1_tag.addr, 3'(j)};
      upd[j].energy = m1_energy[j];
      upd[j].mphi = m1_mphi[j];
      app[j] = '0;
      app[j][R_ADDR_LSB +: 10] = {m1_tag.addr, 3'(j)};
      app[j][R_A_LSB +: 7] = m1_label[j];
      app[j][R_B_LSB +: 7] = m1_label_b[j];
      app[j][R_WA_LSB +: 12] = 12'd0;
      app[j][R_WB_LSB +: 12] = 12'd0;
      app[j][R_E_LSB +: 16] = m1_energy[j][15:0];
    end
  end

  assign nmax = max_count;
  assign nrec = rec_count;

endmodule
