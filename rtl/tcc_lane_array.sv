// Lane array. We read one group of eight cells a cycle from the processing
// set and shift it into a window of eleven groups, so that when a group sits
// in the middle slot its rows above and below are present as they were read
// at the start of the sweep. Eight lane slices compute each cell's new state,
// and the central part numbers maxima (sweep 1), appends records and merges
// the contributions of one label into one accumulator update (sweep 7).
// A sweep may start one cycle after the last read of the previous one,
// because each address is written back about 120 cycles before it is read
// again.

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

  logic       busy;
  logic       gate_en;
  logic       gclk_central;
  logic [7:0] gclk_column;

  assign gate_en = (busy & ~stall) | rst;

  tcc_clock_gate u_gate_central (
    .clk     (clk),
    .en      (gate_en),
    .test_en (test_en),
    .gclk    (gclk_central)
  );

  for (genvar j = 0; j < 8; j++) begin : g_gate
    tcc_clock_gate u_gate_column (
      .clk     (clk),
      .en      (gate_en),
      .test_en (test_en),
      .gclk    (gclk_column[j])
    );
  end

  // Reader

  logic       read_active;
  logic [6:0] read_addr;
  logic [2:0] read_sweep;

  always_ff @(posedge gclk_central) begin
    if (rst) begin
      read_active <= 1'b0;
      read_addr <= 7'd0;
      read_sweep <= 3'd0;
    end else if (sweep_start) begin
      read_active <= 1'b1;
      read_addr <= 7'd0;
      read_sweep <= sweep;
    end else if (read_active) begin
      read_addr <= read_addr + 7'd1;
      read_active <= (read_addr != 7'(GROUPS - 1));
    end
  end

  assign ren = read_active;
  assign raddr = read_addr;
  assign sweep_ready = ~read_active | (read_addr == 7'(GROUPS - 1));

  // Group tags, from the read to the last stage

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
      slot_tag <= '0;
      c1_tag <= '0;
      c2_tag <= '0;
      m0_tag <= '0;
      m1_tag <= '0;
      done_q <= 1'b0;
    end else begin
      read_tag <= '{valid: read_active, sweep: read_sweep, addr: read_addr};
      slot_tag <= {slot_tag[4:0], read_tag};
      c1_tag <= slot_tag[5];
      c2_tag <= c1_tag;
      m0_tag <= c2_tag;
      m1_tag <= m0_tag;
      done_q <= m1_tag.valid & (m1_tag.addr == 7'(GROUPS - 1));
    end
  end

  assign sweep_done = done_q;

  assign busy = sweep_start | read_active | read_tag.valid
              | slot_tag[0].valid | slot_tag[1].valid | slot_tag[2].valid
              | slot_tag[3].valid | slot_tag[4].valid | slot_tag[5].valid
              | c1_tag.valid | c2_tag.valid | m0_tag.valid | m1_tag.valid | done_q;

  // Window
  //
  // Slot k holds the group read k + 2 cycles ago. With group a in slot 5,
  // slots 0 to 4 hold a+5 .. a+1 and slots 6 to 10 hold a-1 .. a-5. Slots
  // past the middle keep only energy, label and LAB.

  logic [7:0][26:0] centre;
  logic [7:0][23:0] above;
  logic [7:0][23:0] below;
  logic [23:0]      above_west;
  logic [23:0]      above_east;
  logic [23:0]      west_end;
  logic [23:0]      east_end;
  logic [23:0]      below_west;
  logic [23:0]      below_east;

  for (genvar j = 0; j < CELLS_PER_GROUP; j++) begin : g_column
    logic [5:0][26:0] front;
    logic [3:0][23:0] back;

    always_ff @(posedge gclk_column[j]) begin
      front <= {front[4:0], rdata[j / 2][32 * (j % 2) +: 27]};
      back <= {back[2:0], front[5][23:0]};
    end

    assign centre[j] = front[5];
    assign above[j] = back[3];
    assign below[j] = front[1][23:0];

    // single cells of the groups beside the three rows
    if (j == 0) begin : g_first
      assign below_east = front[0][23:0];
      assign east_end = front[4][23:0];
      assign above_east = back[2];
    end

    if (j == 7) begin : g_last
      logic [23:0] corner;

      always_ff @(posedge gclk_column[j]) begin
        corner <= back[3];
      end

      assign below_west = front[2][23:0];
      assign west_end = back[0];
      assign above_west = corner;
    end
  end

  // Lane slices

  // region edges of the group entering slot 5, decoded a cycle early
  logic has_above;
  logic has_below;
  logic has_left;
  logic has_right;

  always_ff @(posedge gclk_central) begin
    has_above <= (slot_tag[4].addr[6:2] != 5'd0);
    has_below <= (slot_tag[4].addr[6:2] != 5'd31);
    has_left <= (slot_tag[4].addr[1:0] != 2'd0);
    has_right <= (slot_tag[4].addr[1:0] != 2'd3);
  end

  logic [7:0][26:0] lane_cell;
  logic [7:0]       lane_other;
  logic [7:0][6:0]  lane_other_label;
  logic [7:0]       lane_unreached;
  logic [7:0]       lane_peak;
  logic [7:0]       lane_shared;

  for (genvar j = 0; j < CELLS_PER_GROUP; j++) begin : g_lane
    localparam bit WEST = (j == 0);
    localparam bit EAST = (j == 7);

    logic [23:0]      north_west;
    logic [23:0]      north_east;
    logic [23:0]      west;
    logic [23:0]      east;
    logic [23:0]      south_west;
    logic [23:0]      south_east;
    logic [7:0][23:0] raw;
    logic [7:0]       present;
    logic [7:0][23:0] neighbour;
    logic [7:0][15:0] neighbour_energy;

    if (WEST) begin : g_west_edge
      assign north_west = above_west;
      assign west = west_end;
      assign south_west = below_west;
    end else begin : g_west_inner
      assign north_west = above[j - 1];
      assign west = centre[j - 1][23:0];
      assign south_west = below[j - 1];
    end

    if (EAST) begin : g_east_edge
      assign north_east = above_east;
      assign east = east_end;
      assign south_east = below_east;
    end else begin : g_east_inner
      assign north_east = above[j + 1];
      assign east = centre[j + 1][23:0];
      assign south_east = below[j + 1];
    end

    assign raw = {south_east, below[j], south_west, east, west, north_east, above[j], north_west};

    // Cells outside the region read as zero. Their slots may hold groups of
    // another sweep, so the mask depends only on the address of slot 5.
    assign present[0] = has_above & (~WEST | has_left);
    assign present[1] = has_above;
    assign present[2] = has_above & (~EAST | has_right);
    assign present[3] = ~WEST | has_left;
    assign present[4] = ~EAST | has_right;
    assign present[5] = has_below & (~WEST | has_left);
    assign present[6] = has_below;
    assign present[7] = has_below & (~EAST | has_right);

    always_comb begin
      for (int k = 0; k < 8; k++) begin
        neighbour[k] = present[k] ? raw[k] : 24'd0;
        neighbour_energy[k] = neighbour[k][E_LSB +: 16];
      end
    end

    tcc_lane u_lane (
      .clk         (gclk_column[j]),
      .sweep_c1    (slot_tag[5].sweep),
      .sweep_c2    (c1_tag.sweep),
      .ts          (ts),
      .tg          (tg),
      .tb          (tb),
      .centre      (centre[j]),
      .neighbour   (neighbour),
      .new_state   (lane_cell[j]),
      .other       (lane_other[j]),
      .other_label (lane_other_label[j]),
      .unreached   (lane_unreached[j])
    );

    tcc_lmax u_lmax (
      .clk              (gclk_column[j]),
      .ts               (ts),
      .energy           (centre[j][E_LSB +: 16]),
      .neighbour_energy (neighbour_energy),
      .labelled         (lane_cell[j][F_LAB]),
      .is_max           (lane_cell[j][F_MAX]),
      .other            (lane_other[j]),
      .peak             (lane_peak[j]),
      .shared           (lane_shared[j])
    );
  end

  // Stage M0: numbering, appends, label matching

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

  assign is_sweep1 = c2_tag.valid & (c2_tag.sweep == 3'd1);
  assign is_sweep7 = c2_tag.valid & (c2_tag.sweep == 3'd7);
  assign max_room = 8'(MAX_LABELS) - max_count;
  assign rec_room = 8'(MAX_RECORDS) - rec_count;

  // Maxima are numbered and records handed out in lane order.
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

  always_ff @(posedge gclk_central) begin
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

  // write-back of the group
  assign wb_valid = m0_tag.valid;
  assign wb_addr = m0_tag.addr;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      wb_data[b] = {4'd0, m0_cell[2*b+1], 4'd0, m0_cell[2*b]};
    end
  end

  // Stage M1: sums of the merged entries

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

  logic [7:0]       m1_upd_valid;
  logic [7:0]       m1_app_valid;
  logic [7:0][6:0]  m1_label;
  logic [7:0][6:0]  m1_label_b;
  logic [7:0][19:0] m1_energy;
  logic [7:0][21:0] m1_mphi;

  // An appended cell never leads an entry, so its energy field carries the
  // cell energy for the record instead.
  always_ff @(posedge gclk_central) begin
    m1_upd_valid <= m0_new_max | m0_lead;
    m1_app_valid <= m0_new_rec;
    m1_label_b <= m0_label_b;
    for (int j = 0; j < 8; j++) begin
      m1_label[j] <= m0_cell[j][L_LSB +: 7];
      m1_energy[j] <= m0_new_rec[j] ? {4'd0, m0_cell[j][E_LSB +: 16]} : energy_sum[j];
      m1_mphi[j] <= mphi_sum[j];
    end
  end

  always_ff @(posedge gclk_central) begin
    if (rst | region_start) begin
      unreached <= 11'd0;
      unreached_e <= 26'd0;
    end else begin
      unreached <= unreached + {7'd0, m0_unreached};
      unreached_e <= unreached_e + {7'd0, m0_unreached_e};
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

  assign upd_valid = m1_upd_valid;
  assign app_valid = m1_app_valid;

  assign nmax = max_count;
  assign nrec = rec_count;

endmodule
