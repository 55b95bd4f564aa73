// Port order and grants of one ingress queue. The queue serves its
// requesters round robin by service: the order starts after the port that it
// served last, so a port that keeps offering is served within four grants.
// Grants come from registers alone (the skid heads' targets, the order and a
// count of free entries kept here), and a granted record reaches the queue a
// cycle later from its port's transfer register. The count therefore takes
// an entry at the grant and gives it back when the queue pops.
module rco_ingress_order
  import rco_pkg::*;
(
  input  logic                          core_clk,
  input  logic                          reset_n,
  input  logic [PORTS-1:0]              request,
  input  logic                          insert_marker,
  input  logic                          pop,
  output logic [PORTS-1:0]              grant,
  output logic [PORTS-1:0][PORTS-1:0]   rank,
  output logic                          has_space
);

  localparam int DEPTH = QUEUE_DEPTH;

  logic [PORTS-1:0][PORTS-1:0]  ahead;
  logic [PORTS-1:0][PORTS-1:0]  ahead_next;
  logic [PORTS-1:0][PORTS-1:0]  ahead_request;
  logic [PORTS-1:0][PORTS:0]    rank_at_least;
  logic [PORTS-1:0]             last;
  logic [PORTS-1:0]             first_next;
  logic [PORTS:0]               requests_at_least;
  logic [PORTS+1:0]             written_at_least;
  logic [PORTS:0]               written_is;
  logic [DEPTH:0]               free;
  logic [DEPTH:0]               free_after_write;
  logic [DEPTH:0]               free_next;

  function automatic logic [PORTS:0] at_least_of_four(logic [3:0] bits);
    at_least_of_four[0] = 1'b1;
    at_least_of_four[1] = |bits;
    at_least_of_four[2] = (bits[0] & bits[1]) | (bits[0] & bits[2]) | (bits[0] & bits[3])
                        | (bits[1] & bits[2]) | (bits[1] & bits[3]) | (bits[2] & bits[3]);
    at_least_of_four[3] = (bits[0] & bits[1] & bits[2]) | (bits[0] & bits[1] & bits[3])
                        | (bits[0] & bits[2] & bits[3]) | (bits[1] & bits[2] & bits[3]);
    at_least_of_four[4] = &bits;
  endfunction

  // Rank of each requester in the order, one-hot. ahead[p][q] is set when
  // port q comes before port p.
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      for (int q = 0; q < PORTS; q++) begin
        ahead_request[p][q] = request[q] & ahead[p][q] & (q != p);
      end
      rank_at_least[p] = at_least_of_four(ahead_request[p]);
      for (int k = 0; k < PORTS; k++) begin
        rank[p][k] = request[p] & rank_at_least[p][k] & ~rank_at_least[p][k+1];
      end
    end
  end

  // Grants while that many entries are free
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      grant[p] = 1'b0;
      for (int k = 0; k < PORTS; k++) begin
        grant[p] = grant[p] | (rank[p][k] & free[k+1]);
      end
    end
  end

  // Next order starts after the last port served
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      last[p] = grant[p];
      for (int q = 0; q < PORTS; q++) begin
        if (q != p) begin
          last[p] = last[p] & ~(grant[q] & ahead[q][p]);
        end
      end
    end
    first_next = {last[PORTS-2:0], last[PORTS-1]};
    for (int p = 0; p < PORTS; p++) begin
      for (int q = 0; q < PORTS; q++) begin
        ahead_next[p][q] = 1'b0;
        // Offsets from the first port, as unsigned values modulo PORTS
        for (int f = 0; f < PORTS; f++) begin
          if (((q - f) & (PORTS - 1)) < ((p - f) & (PORTS - 1))) begin
            ahead_next[p][q] = ahead_next[p][q] | first_next[f];
          end
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      for (int p = 0; p < PORTS; p++) begin
        for (int q = 0; q < PORTS; q++) begin
          ahead[p][q] <= (q < p);
        end
      end
    end else if (|grant) begin
      ahead <= ahead_next;
    end
  end

  // Free entries as a thermometer (free[k] is set when at least k are free).
  // The number written comes from the request count and the free entries,
  // which keeps it off the rank logic. The marker is only inserted when no
  // port requests.
  always_comb begin
    requests_at_least = at_least_of_four(request);
    for (int n = 0; n <= PORTS; n++) begin
      written_at_least[n] = requests_at_least[n] & free[n];
    end
    written_at_least[PORTS+1] = 1'b0;
    written_at_least[1] = written_at_least[1] | insert_marker;
    for (int n = 0; n <= PORTS; n++) begin
      written_is[n] = written_at_least[n] & ~written_at_least[n+1];
    end
  end

  always_comb begin
    for (int k = 0; k <= DEPTH; k++) begin
      free_after_write[k] = 1'b0;
      for (int n = 0; n <= PORTS; n++) begin
        if (k + n <= DEPTH) begin
          free_after_write[k] = free_after_write[k] | (written_is[n] & free[k+n]);
        end
      end
    end
    free_next[0] = 1'b1;
    for (int k = 1; k <= DEPTH; k++) begin
      free_next[k] = pop ? free_after_write[k-1] : free_after_write[k];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      free <= '1;
    end else begin
      free <= free_next;
    end
  end

  assign has_space = free[1];

endmodule
