// Cell stream slave. Beat k of a region is written to address k of the four
// banks of the set being filled, and the two sets are filled in turn. Only the
// handshake decision sits behind the input pins, and the bank writes leave
// from a second rank. A region that ends early is padded with zero words, and
// one without its tlast ends at beat 127 and is dropped up to the next tlast.

module tcc_ingest (
  input  logic             clk,
  input  logic             rst,
  input  logic             cell_tvalid,
  input  logic [127:0]     cell_tdata,
  input  logic             cell_tlast,
  output logic             ready,
  input  logic [1:0]       set_free,
  output logic             wen,
  output logic             wset,
  output logic [6:0]       waddr,
  output logic [3:0][63:0] wdata,
  output logic             done,
  output logic             done_set,
  output logic             done_err
);

  typedef enum logic [1:0] {
    RECEIVE,
    FILL,
    DISCARD
  } mode_t;

  mode_t       mode;
  logic [6:0]  beat;
  logic        fill_set;
  logic        ready_q;

  // input rank
  logic [127:0] in_data;
  logic         in_write;
  logic         in_zero;
  logic [6:0]   in_addr;
  logic         in_set;
  logic         in_done;
  logic         in_err;

  // write rank
  logic [127:0] out_data;

  logic accept;
  logic last_beat;

  assign accept = cell_tvalid & ready_q;
  assign last_beat = (beat == 7'd127);

  // framing
  always_ff @(posedge clk) begin
    if (rst) begin
      mode <= RECEIVE;
      beat <= 7'd0;
      fill_set <= 1'b0;
      ready_q <= 1'b0;
      in_write <= 1'b0;
      in_zero <= 1'b0;
      in_done <= 1'b0;
      in_err <= 1'b0;
    end else begin
      in_write <= 1'b0;
      in_zero <= 1'b0;
      in_done <= 1'b0;
      in_err <= 1'b0;
      in_addr <= beat;
      in_set <= fill_set;

      unique case (mode)
        RECEIVE: begin
          if (accept) begin
            in_write <= 1'b1;
            if (last_beat) begin
              in_done <= 1'b1;
              in_err <= ~cell_tlast;
              fill_set <= ~fill_set;
              beat <= 7'd0;
              if (cell_tlast) begin
                ready_q <= set_free[~fill_set];
              end else begin
                mode <= DISCARD;
                ready_q <= 1'b1;
              end
            end else begin
              beat <= beat + 7'd1;
              if (cell_tlast) begin
                mode <= FILL;
                ready_q <= 1'b0;
              end
            end
          end else begin
            ready_q <= (beat != 7'd0) | set_free[fill_set];
          end
        end

        FILL: begin
          in_write <= 1'b1;
          in_zero <= 1'b1;
          if (last_beat) begin
            in_done <= 1'b1;
            in_err <= 1'b1;
            fill_set <= ~fill_set;
            beat <= 7'd0;
            mode <= RECEIVE;
            ready_q <= set_free[~fill_set];
          end else begin
            beat <= beat + 7'd1;
          end
        end

        default: begin
          if (accept & cell_tlast) begin
            mode <= RECEIVE;
            ready_q <= set_free[fill_set];
          end else begin
            ready_q <= 1'b1;
          end
        end
      endcase
    end
  end

  // The data register takes the pins every cycle, so no logic sits in front of it.
  always_ff @(posedge clk) begin
    in_data <= cell_tdata;
  end

  // bank writes
  always_ff @(posedge clk) begin
    if (rst) begin
      wen <= 1'b0;
      done <= 1'b0;
    end else begin
      wen <= in_write;
      done <= in_done;
    end
  end

  always_ff @(posedge clk) begin
    wset <= in_set;
    waddr <= in_addr;
    done_set <= in_set;
    done_err <= in_err;
    out_data <= in_zero ? 128'd0 : in_data;
  end

  // bank b takes cells 2b (low half) and 2b+1 (high half)
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      wdata[b] = {16'd0, out_data[32*b+16 +: 16], 16'd0, out_data[32*b +: 16]};
    end
  end

  assign ready = ready_q;

endmodule
