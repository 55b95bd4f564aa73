// Ingress queue of one slice. Up to four port heads and the flush marker are
// written in a cycle: each requesting port takes its rank among the requesters
// in the rotating order, and the entry at the write pointer plus that rank,
// while that many entries are free. A free entry loads when the number of
// requesters reaches past its offset, which needs no ranks, so the wide write
// enables do not wait for the grants. One entry a cycle goes to the output
// register, which drives the corridor to the slice, while the slice's input
// buffer has a credit.
module rco_ingress_queue
  import rco_pkg::*;
(
  input  logic                          core_clk,
  input  logic                          reset_n,
  input  logic [PORTS-1:0]              request,
  input  logic [PORTS-1:0][REC_W-1:0]   port_record,
  input  logic [PORTS-1:0][PORTS-1:0]   ahead,
  input  logic                          insert_marker,
  output logic [PORTS-1:0]              grant,
  output logic                          has_space,
  output logic                          drained,
  output logic                          in_valid,
  output logic                          in_flush,
  output logic [REC_W-1:0]              in_data,
  input  logic                          in_credit
);

  localparam int DEPTH = QUEUE_DEPTH;
  localparam int CREDIT_W = $clog2(SLICE_IN_DEPTH + 1);

  logic [REC_W-1:0]             entry_record [DEPTH];
  logic [DEPTH-1:0]             entry_flush;
  logic [DEPTH-1:0]             write_slot;
  logic [DEPTH-1:0]             read_slot;
  logic [DEPTH-1:0]             occupied;
  logic [DEPTH:0]               free;
  logic [DEPTH:0]               free_next;
  logic [DEPTH:0]               free_after_write;
  logic [CREDIT_W-1:0]          credits;
  logic                         has_credit;
  logic                         credit_return;

  logic [PORTS-1:0][PORTS-1:0]  ahead_request;
  logic [PORTS-1:0][PORTS-1:0]  rank_at_least;
  logic [PORTS-1:0][PORTS-1:0]  rank_is;
  logic [DEPTH-1:0][PORTS-1:0]  select;
  logic [DEPTH-1:0]             select_marker;
  logic [DEPTH-1:0]             load;
  logic [PORTS+1:0]             requests_at_least;
  logic [PORTS+1:0]             written_at_least;
  logic [PORTS:0]               written_is;
  logic [DEPTH-1:0]             write_slot_next;
  logic [CREDIT_W-1:0]          credits_next;
  logic                         pop;
  logic [REC_W-1:0]             head_record;
  logic                         head_flush;

  // Occupancy is kept as a thermometer of free entries (free[k] is set when
  // at least k entries are free) so that grants and the next state need no
  // adder.

  // Rank of each requester in the rotating order, as a thermometer
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      for (int q = 0; q < PORTS; q++) begin
        ahead_request[p][q] = request[q] & ahead[p][q] & (q != p);
      end
      rank_at_least[p][0] = 1'b1;
      rank_at_least[p][1] = |ahead_request[p];
      rank_at_least[p][2] = (ahead_request[p][0] & ahead_request[p][1]) | (ahead_request[p][0] & ahead_request[p][2])
                          | (ahead_request[p][0] & ahead_request[p][3]) | (ahead_request[p][1] & ahead_request[p][2])
                          | (ahead_request[p][1] & ahead_request[p][3]) | (ahead_request[p][2] & ahead_request[p][3]);
      rank_at_least[p][3] = (ahead_request[p][0] & ahead_request[p][1] & ahead_request[p][2])
                          | (ahead_request[p][0] & ahead_request[p][1] & ahead_request[p][3])
                          | (ahead_request[p][0] & ahead_request[p][2] & ahead_request[p][3])
                          | (ahead_request[p][1] & ahead_request[p][2] & ahead_request[p][3]);
      for (int k = 0; k < PORTS - 1; k++) begin
        rank_is[p][k] = request[p] & rank_at_least[p][k] & ~rank_at_least[p][k+1];
      end
      rank_is[p][PORTS-1] = request[p] & rank_at_least[p][PORTS-1];
    end
  end

  // Grants
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      grant[p] = request[p];
      for (int k = 0; k < PORTS; k++) begin
        grant[p] = grant[p] & (~rank_at_least[p][k] | free[k+1]);
      end
    end
  end

  // Entry selects by offset from the write pointer. A requester whose rank
  // reaches past the free entries selects an occupied entry, which does not
  // load, and is not granted.
  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      load[e] = 1'b0;
      for (int p = 0; p < PORTS; p++) begin
        select[e][p] = 1'b0;
        for (int k = 0; k < PORTS; k++) begin
          select[e][p] = select[e][p] | (rank_is[p][k] & write_slot[(e - k + DEPTH) % DEPTH]);
        end
      end
      for (int k = 0; k < PORTS; k++) begin
        load[e] = load[e] | (requests_at_least[k+1] & write_slot[(e - k + DEPTH) % DEPTH]);
      end
      select_marker[e] = insert_marker & write_slot[e];
      load[e] = ~occupied[e] & (load[e] | select_marker[e]);
    end
  end

  // Entry writes
  always_ff @(posedge core_clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (load[e]) begin
        entry_record[e] <= port_record[0] & {REC_W{select[e][0]}}
                         | port_record[1] & {REC_W{select[e][1]}}
                         | port_record[2] & {REC_W{select[e][2]}}
                         | port_record[3] & {REC_W{select[e][3]}};
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (load[e]) begin
        entry_flush[e] <= select_marker[e];
      end
    end
  end

  // Number written, taken from the request count and the free entries rather
  // than from the grants, to keep it off the grant path. The marker is only
  // inserted when no port requests.
  always_comb begin
    requests_at_least[0] = 1'b1;
    requests_at_least[1] = |request;
    requests_at_least[2] = (request[0] & request[1]) | (request[0] & request[2]) | (request[0] & request[3])
                         | (request[1] & request[2]) | (request[1] & request[3]) | (request[2] & request[3]);
    requests_at_least[3] = (request[0] & request[1] & request[2]) | (request[0] & request[1] & request[3])
                         | (request[0] & request[2] & request[3]) | (request[1] & request[2] & request[3]);
    requests_at_least[4] = &request;
    requests_at_least[5] = 1'b0;
    for (int n = 0; n <= PORTS + 1; n++) begin
      written_at_least[n] = requests_at_least[n] & free[n];
    end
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
    write_slot_next = '0;
    for (int n = 0; n <= PORTS; n++) begin
      write_slot_next = write_slot_next | ({DEPTH{written_is[n]}} & DEPTH'({write_slot, write_slot} >> (DEPTH - n)));
    end
  end

  assign pop = ~free[DEPTH] & has_credit;
  assign credits_next = credits - CREDIT_W'(pop) + CREDIT_W'(credit_return);

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      free <= '1;
      occupied <= '0;
      write_slot <= DEPTH'(1);
      read_slot <= DEPTH'(1);
      credits <= CREDIT_W'(SLICE_IN_DEPTH);
      has_credit <= 1'b1;
      credit_return <= 1'b0;
    end else begin
      free <= free_next;
      for (int e = 0; e < DEPTH; e++) begin
        occupied[e] <= (occupied[e] & ~(pop & read_slot[e])) | load[e];
      end
      write_slot <= write_slot_next;
      if (pop) begin
        read_slot <= {read_slot[DEPTH-2:0], read_slot[DEPTH-1]};
      end
      credits <= credits_next;
      has_credit <= (credits_next != '0);
      credit_return <= in_credit;
    end
  end

  assign has_space = free[1];
  assign drained = free[DEPTH] & ~in_valid & (credits == CREDIT_W'(SLICE_IN_DEPTH));

  // Head read
  always_comb begin
    head_record = '0;
    head_flush = 1'b0;
    for (int e = 0; e < DEPTH; e++) begin
      head_record = head_record | (entry_record[e] & {REC_W{read_slot[e]}});
      head_flush = head_flush | (entry_flush[e] & read_slot[e]);
    end
  end

  // Output register to the corridor
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      in_valid <= 1'b0;
      in_flush <= 1'b0;
    end else begin
      in_valid <= pop;
      in_flush <= pop & head_flush;
    end
  end

  always_ff @(posedge core_clk) begin
    if (pop) begin
      in_data <= head_record;
    end
  end

endmodule
