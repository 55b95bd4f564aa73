// Wave arbiter from the eight launch FIFOs to the four launch ports. A port
// holds one slice from the first record of a wave to its last, and is free
// again in the cycle that pops the last record. Free ports, lowest first, take
// the waiting slices (unowned, with a record at the FIFO head or at the tap)
// in a rotating order. A free port that finds no waiting slice left goes on
// with its own slice when the next wave is already behind the last record.
module rco_launch_arbiter
  import rco_pkg::*;
(
  input  logic                           core_clk,
  input  logic                           reset_n,
  input  logic [SLICES-1:0]              incoming,
  input  logic [SLICES-1:0]              not_empty,
  input  logic [SLICES-1:0]              has_second,
  input  logic [SLICES-1:0]              head_last,
  input  logic [PORTS-1:0]               space,
  output logic [PORTS-1:0][SLICES-1:0]   owner,
  output logic [SLICES-1:0]              pop,
  output logic [PORTS-1:0]               push
);

  logic [2:0]                            rotation;
  logic [2:0]                            rotation_next;
  logic [SLICES-1:0][SLICES-1:0]         ahead;
  logic [SLICES-1:0][SLICES-1:0]         ahead_next;

  logic [SLICES-1:0]                     owned;
  logic [SLICES-1:0]                     serve;
  logic [SLICES-1:0]                     waiting;
  logic [SLICES-1:0][SLICES-1:0]         preceding;
  logic [SLICES-1:0][PORTS:0]            slice_rank_at_least;
  logic [SLICES-1:0][PORTS-1:0]          slice_rank_is;
  logic [PORTS:0]                        waiting_at_least;
  logic [SLICES-1:0]                     again;
  logic [PORTS-1:0]                      wave_end;
  logic [PORTS-1:0]                      free;
  logic [PORTS-1:0][PORTS-1:0]           free_below;
  logic [PORTS-1:0][PORTS:0]             port_rank_at_least;
  logic [PORTS-1:0][PORTS-1:0]           port_rank_is;
  logic [PORTS-1:0]                      nothing_left;
  logic [PORTS-1:0][SLICES-1:0]          owner_next;

  // Rotating slice order, in flops like the ingress order
  assign rotation_next = reset_n ? rotation + 3'd1 : 3'd0;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      for (int t = 0; t < SLICES; t++) begin
        ahead_next[s][t] = (3'(t - rotation_next) < 3'(s - rotation_next));
      end
    end
  end

  always_ff @(posedge core_clk) begin
    rotation <= rotation_next;
    ahead <= ahead_next;
  end

  // Waiting slices and their ranks come from flops alone, so they are ready
  // early and the late pop terms only pick among them.
  always_comb begin
    owned = '0;
    serve = '0;
    for (int p = 0; p < PORTS; p++) begin
      owned = owned | owner[p];
      serve = serve | (owner[p] & {SLICES{space[p]}});
    end
  end

  assign waiting = ~owned & (not_empty | incoming);

  // Ranks are counted as thermometers up to the number of ports, each from
  // two halves of four, which is shallower than an adder tree.
  function automatic logic [PORTS:0] at_least_of_four(logic [3:0] bits);
    at_least_of_four[0] = 1'b1;
    at_least_of_four[1] = |bits;
    at_least_of_four[2] = (bits[0] & bits[1]) | (bits[0] & bits[2]) | (bits[0] & bits[3])
                        | (bits[1] & bits[2]) | (bits[1] & bits[3]) | (bits[2] & bits[3]);
    at_least_of_four[3] = (bits[0] & bits[1] & bits[2]) | (bits[0] & bits[1] & bits[3])
                        | (bits[0] & bits[2] & bits[3]) | (bits[1] & bits[2] & bits[3]);
    at_least_of_four[4] = &bits;
  endfunction

  function automatic logic [PORTS:0] at_least_of_eight(logic [7:0] bits);
    logic [PORTS:0] low;
    logic [PORTS:0] high;
    low = at_least_of_four(bits[3:0]);
    high = at_least_of_four(bits[7:4]);
    for (int k = 0; k <= PORTS; k++) begin
      at_least_of_eight[k] = 1'b0;
      for (int i = 0; i <= k; i++) begin
        at_least_of_eight[k] = at_least_of_eight[k] | (low[i] & high[k-i]);
      end
    end
  endfunction

  always_comb begin
    waiting_at_least = at_least_of_eight(waiting);
    for (int s = 0; s < SLICES; s++) begin
      for (int t = 0; t < SLICES; t++) begin
        preceding[s][t] = waiting[t] & ahead[s][t];
      end
      slice_rank_at_least[s] = at_least_of_eight(preceding[s]);
      for (int k = 0; k < PORTS; k++) begin
        slice_rank_is[s][k] = slice_rank_at_least[s][k] & ~slice_rank_at_least[s][k+1];
      end
    end
  end

  // Pops and wave ends
  assign pop = serve & not_empty;
  assign again = pop & head_last & (has_second | incoming);

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      push[p] = space[p] & (|(owner[p] & not_empty));
      wave_end[p] = space[p] & (|(owner[p] & not_empty & head_last));
      free[p] = ~(|owner[p]) | wave_end[p];
    end
    for (int p = 0; p < PORTS; p++) begin
      for (int q = 0; q < PORTS; q++) begin
        free_below[p][q] = free[q] & (q < p);
      end
      port_rank_at_least[p] = at_least_of_four(free_below[p]);
      for (int k = 0; k < PORTS; k++) begin
        port_rank_is[p][k] = port_rank_at_least[p][k] & ~port_rank_at_least[p][k+1];
      end
      nothing_left[p] = 1'b0;
      for (int k = 0; k < PORTS; k++) begin
        nothing_left[p] = nothing_left[p] | (port_rank_is[p][k] & ~waiting_at_least[k+1]);
      end
    end
  end

  // Grants
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      for (int s = 0; s < SLICES; s++) begin
        if (free[p]) begin
          owner_next[p][s] = (waiting[s] & (|(slice_rank_is[s] & port_rank_is[p])))
                           | (owner[p][s] & again[s] & nothing_left[p]);
        end else begin
          owner_next[p][s] = owner[p][s];
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      owner <= '0;
    end else begin
      owner <= owner_next;
    end
  end

endmodule
