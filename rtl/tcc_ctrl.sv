// Controller. It hands bank sets between the ingest and processing, runs the
// seven sweeps, the three sharing iterations and the emit of each region, and
// keeps the thresholds. The sequencing registers sit behind a clock gate held
// by the stall. Set ownership and the threshold crossing from the ring are
// never held, because the ingest and the ring do not stop for a stall.

module tcc_ctrl
  import tcc_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        test_en,
  input  logic        stall,

  input  logic        ing_done,
  input  logic        ing_done_set,
  input  logic        ing_done_err,
  output logic [1:0]  set_free,
  output logic        proc_set,

  input  logic [47:0] ring_hold,
  input  logic        ring_toggle,
  input  logic        ring_in_reset,
  output logic [15:0] ts,
  output logic [15:0] tg,
  output logic [15:0] tb,

  output logic        sweep_start,
  output logic [2:0]  sweep,
  input  logic        sweep_ready,
  input  logic        sweep_done,
  input  logic [7:0]  nmax,
  input  logic        max_ovf,
  input  logic [7:0]  nrec,
  input  logic        rec_ovf,
  input  logic [10:0] unreached,
  input  logic [25:0] unreached_e,

  output logic        region_start,
  input  logic        arb_idle,

  output logic        rec_ren,
  output logic [6:0]  rec_raddr,
  output logic [1:0]  issue,
  output logic [6:0]  issue_index,
  input  logic [1:0]  share_busy,

  output logic        snap_load,
  output logic        emit_start,
  output logic [7:0]  emit_count,
  output logic [63:0] trailer,
  input  logic        emit_read_done
);

  // Threshold crossing

  logic        toggle_sync;
  logic        ring_reset_sync;
  logic        last_toggle;
  logic [1:0]  quiet;
  logic        reload;
  logic        blackout;
  logic [47:0] pending;

  tcc_sync u_toggle_sync (
    .clk (clk),
    .d   (ring_toggle),
    .q   (toggle_sync)
  );

  tcc_sync u_ring_reset_sync (
    .clk (clk),
    .d   (ring_in_reset),
    .q   (ring_reset_sync)
  );

  assign blackout = ring_reset_sync | (quiet != 2'd0);

  // The holding register changes only at a ring edge that also flips the
  // toggle, so it has been stable for at least one core cycle when the
  // synchronised toggle shows the change.
  always_ff @(posedge clk) begin
    if (rst) begin
      quiet <= 2'd3;
      reload <= 1'b1;
      last_toggle <= 1'b0;
      pending <= {TB_RESET, TG_RESET, TS_RESET};
    end else if (ring_reset_sync) begin
      quiet <= 2'd3;
      last_toggle <= toggle_sync;
    end else if (blackout) begin
      quiet <= quiet - 2'd1;
      last_toggle <= toggle_sync;
    end else if (reload | (toggle_sync != last_toggle)) begin
      reload <= 1'b0;
      last_toggle <= toggle_sync;
      pending <= ring_hold;
    end
  end

  // Set ownership

  logic [1:0] full;
  logic [1:0] framing;
  logic       proc_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      full <= 2'b00;
      framing <= 2'b00;
    end else begin
      if (ing_done) begin
        full[ing_done_set] <= 1'b1;
        framing[ing_done_set] <= ing_done_err;
      end
      // held pulse, so it may repeat during a stall
      if (region_start) begin
        full[proc_set] <= 1'b0;
      end
    end
  end

  assign set_free[0] = ~full[0] & ~(proc_busy & (proc_set == 1'b0));
  assign set_free[1] = ~full[1] & ~(proc_busy & (proc_set == 1'b1));

  // Sequencing

  typedef enum logic [2:0] {
    IDLE,
    SWEEPS,
    SETTLE,
    ISSUE,
    DRAIN,
    EMIT_GO,
    EMIT
  } state_t;

  logic       gclk;
  state_t     state;
  logic       next_set;
  logic [3:0] next_sweep;
  logic [2:0] sweeps_done;
  logic [1:0] iteration;
  logic [7:0] rec_index;
  logic       rec_gap;
  logic [1:0] guard;
  logic       region_err;
  logic [6:0] region_seq;

  tcc_clock_gate u_gate (
    .clk     (clk),
    .en      (~stall | rst),
    .test_en (test_en),
    .gclk    (gclk)
  );

  always_ff @(posedge gclk) begin
    if (rst) begin
      state <= IDLE;
      next_set <= 1'b0;
      proc_set <= 1'b0;
      proc_busy <= 1'b0;
      region_err <= 1'b0;
      region_seq <= 7'h7f;
      ts <= TS_RESET;
      tg <= TG_RESET;
      tb <= TB_RESET;
      next_sweep <= 4'd1;
      sweeps_done <= 3'd0;
      iteration <= 2'd0;
      rec_index <= 8'd0;
      rec_gap <= 1'b0;
      guard <= 2'd0;
      region_start <= 1'b0;
      sweep_start <= 1'b0;
      sweep <= 3'd1;
      rec_ren <= 1'b0;
      rec_raddr <= 7'd0;
      issue <= 2'b00;
      snap_load <= 1'b0;
      emit_start <= 1'b0;
    end else begin
      region_start <= 1'b0;
      sweep_start <= 1'b0;
      rec_ren <= 1'b0;
      issue <= 2'b00;
      snap_load <= 1'b0;
      emit_start <= 1'b0;

      unique case (state)
        IDLE: begin
          if (full[next_set]) begin
            state <= SWEEPS;
            next_set <= ~next_set;
            proc_set <= next_set;
            proc_busy <= 1'b1;
            region_err <= framing[next_set];
            region_seq <= region_seq + 7'd1;
            ts <= pending[15:0];
            tg <= pending[31:16];
            tb <= pending[47:32];
            region_start <= 1'b1;
            sweep_start <= 1'b1;
            sweep <= 3'd1;
            next_sweep <= 4'd2;
            sweeps_done <= 3'd0;
          end
        end

        SWEEPS: begin
          if (~sweep_start & sweep_ready & (next_sweep != 4'd8)) begin
            sweep_start <= 1'b1;
            sweep <= next_sweep[2:0];
            next_sweep <= next_sweep + 4'd1;
          end
          if (sweep_done) begin
            sweeps_done <= sweeps_done + 3'd1;
            if (sweeps_done == 3'd6) begin
              state <= SETTLE;
              guard <= 2'd2;
            end
          end
        end

        // sweep 7 written back and every accumulator update applied
        SETTLE: begin
          if (guard != 2'd0) begin
            guard <= guard - 2'd1;
          end else if (arb_idle) begin
            snap_load <= 1'b1;
            proc_busy <= 1'b0;
            iteration <= 2'd1;
            rec_index <= 8'd0;
            rec_gap <= 1'b0;
            state <= ISSUE;
          end
        end

        // one record every second cycle, units taken in turn
        ISSUE: begin
          if (rec_gap) begin
            rec_gap <= 1'b0;
          end else if (rec_index == nrec) begin
            state <= DRAIN;
            guard <= 2'd2;
          end else begin
            rec_ren <= 1'b1;
            rec_raddr <= rec_index[6:0];
            issue[rec_index[0]] <= 1'b1;
            rec_index <= rec_index + 8'd1;
            rec_gap <= 1'b1;
          end
        end

        DRAIN: begin
          if (guard != 2'd0) begin
            guard <= guard - 2'd1;
          end else if ((share_busy == 2'b00) & arb_idle) begin
            snap_load <= 1'b1;
            if (iteration == 2'd3) begin
              state <= EMIT_GO;
            end else begin
              iteration <= iteration + 2'd1;
              rec_index <= 8'd0;
              state <= ISSUE;
            end
          end
        end

        EMIT_GO: begin
          emit_start <= 1'b1;
          state <= EMIT;
        end

        EMIT: begin
          if (emit_read_done) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  assign issue_index = rec_raddr;

  // Trailer

  assign emit_count = nmax;

  assign trailer = {region_seq, unreached_e, unreached, 1'b0, region_err, rec_ovf, max_ovf, nrec, nmax};

endmodule
