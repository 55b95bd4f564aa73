// Ingress queue of one slice. The grants were decided a cycle earlier, so
// every record offered here from a port's transfer register has an entry: a
// port of rank k writes the entry at the write pointer plus k, and the flush
// marker writes the entry at the write pointer. The write selects and enables
// therefore start from registers and stay inside the queue. One entry a
// cycle goes to the output register, which drives the corridor to the slice,
// while the slice's input buffer has a credit.
module rco_ingress_queue
  import rco_pkg::*;
(
  input  logic                          core_clk,
  input  logic                          reset_n,
  input  logic [PORTS-1:0]              incoming,
  input  logic [PORTS-1:0][PORTS-1:0]   incoming_rank,
  input  logic [PORTS-1:0][REC_W-1:0]   incoming_record,
  input  logic                          insert_marker,
  output logic                          pop,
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
  logic [CREDIT_W-1:0]          credits;
  logic                         has_credit;
  logic                         credit_return;

  logic [DEPTH-1:0][PORTS-1:0]  select;
  logic [DEPTH-1:0]             select_marker;
  logic [DEPTH-1:0]             load;
  logic [PORTS:0]               written_at_least;
  logic [PORTS:0]               written_is;
  logic [DEPTH-1:0]             write_slot_next;
  logic [CREDIT_W-1:0]          credits_next;
  logic [DEPTH-1:0]             occupied_next;
  logic [REC_W-1:0]             head_record;
  logic                         head_flush;

  // Entry selects by offset from the write pointer
  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      for (int p = 0; p < PORTS; p++) begin
        select[e][p] = 1'b0;
        for (int k = 0; k < PORTS; k++) begin
          select[e][p] = select[e][p] | (incoming_rank[p][k] & write_slot[(e - k + DEPTH) % DEPTH]);
        end
        select[e][p] = select[e][p] & incoming[p];
      end
      select_marker[e] = insert_marker & write_slot[e];
      load[e] = (|select[e]) | select_marker[e];
    end
  end

  // Entry writes
  always_ff @(posedge core_clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (load[e]) begin
        entry_record[e] <= incoming_record[0] & {REC_W{select[e][0]}}
                         | incoming_record[1] & {REC_W{select[e][1]}}
                         | incoming_record[2] & {REC_W{select[e][2]}}
                         | incoming_record[3] & {REC_W{select[e][3]}};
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

  // Write pointer moves by the number written. The marker only comes when
  // no record does.
  always_comb begin
    written_at_least[0] = 1'b1;
    written_at_least[1] = (|incoming) | insert_marker;
    written_at_least[2] = (incoming[0] & incoming[1]) | (incoming[0] & incoming[2]) | (incoming[0] & incoming[3])
                        | (incoming[1] & incoming[2]) | (incoming[1] & incoming[3]) | (incoming[2] & incoming[3]);
    written_at_least[3] = (incoming[0] & incoming[1] & incoming[2]) | (incoming[0] & incoming[1] & incoming[3])
                        | (incoming[0] & incoming[2] & incoming[3]) | (incoming[1] & incoming[2] & incoming[3]);
    written_at_least[4] = &incoming;
    for (int n = 0; n < PORTS; n++) begin
      written_is[n] = written_at_least[n] & ~written_at_least[n+1];
    end
    written_is[PORTS] = written_at_least[PORTS];
    write_slot_next = '0;
    for (int n = 0; n <= PORTS; n++) begin
      write_slot_next = write_slot_next | ({DEPTH{written_is[n]}} & DEPTH'({write_slot, write_slot} >> (DEPTH - n)));
    end
  end

  assign pop = (|(occupied & read_slot)) & has_credit;
  assign occupied_next = (occupied & ~(read_slot & {DEPTH{pop}})) | load;
  assign credits_next = credits - CREDIT_W'(pop) + CREDIT_W'(credit_return);

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      occupied <= '0;
      write_slot <= DEPTH'(1);
      read_slot <= DEPTH'(1);
      credits <= CREDIT_W'(SLICE_IN_DEPTH);
      has_credit <= 1'b1;
      credit_return <= 1'b0;
    end else begin
      occupied <= occupied_next;
      write_slot <= write_slot_next;
      if (pop) begin
        read_slot <= {read_slot[DEPTH-2:0], read_slot[DEPTH-1]};
      end
      credits <= credits_next;
      has_credit <= (credits_next != '0);
      credit_return <= in_credit;
    end
  end

  // The drained flag is registered from the next state, so that it is exact
  // and still leaves the queue from a flop on its long way to the idle logic.
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      drained <= 1'b1;
    end else begin
      drained <= ~(|occupied_next) & ~pop & (credits_next == CREDIT_W'(SLICE_IN_DEPTH));
    end
  end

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
