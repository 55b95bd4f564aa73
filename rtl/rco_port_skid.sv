// Record port skid buffer. Two entries are held as a small ring so that
// rec_ready can come from a flop and still let one record through every
// cycle. The target slice of the oldest entry is kept in its own register,
// so the grant logic sees a flop and not a read mux. A granted head moves
// into the transfer register, from which its queue writes it in the next
// cycle. Records whose bucket is out of range are accepted but never stored.
module rco_port_skid
  import rco_pkg::*;
(
  input  logic              core_clk,
  input  logic              reset_n,
  input  logic              port_reset_n,
  input  logic              admit,
  input  logic              rec_valid,
  input  logic [63:0]       rec_data,
  output logic              rec_ready,
  input  logic              consume,
  input  logic [PORTS-1:0]  consume_rank,
  output logic [SLICES-1:0] head_target,
  output logic [SLICES-1:0] transfer_target,
  output logic [PORTS-1:0]  transfer_rank,
  output logic [REC_W-1:0]  transfer_record,
  output logic              empty,
  output logic              accept,
  output logic              drop
);

  logic                    holds_one;
  logic                    holds_two;
  logic                    read_pointer;
  logic                    write_pointer;
  logic [REC_W-1:0]        entry_record [2];
  logic [SLICES-1:0]       entry_target [2];
  logic [SLICES-1:0]       in_target;
  logic                    store;
  logic                    full_next;
  logic [SLICES-1:0]       head_target_next;
  logic [REC_W-1:0]        head_record;

  // Input decode
  assign accept = rec_valid & rec_ready;
  assign drop = accept & ({1'b0, rec_data[63:57]} >= 8'(BUCKETS));
  assign store = accept & ~drop;

  always_comb begin
    in_target = '0;
    in_target[rec_data[56:54]] = 1'b1;
  end

  // Entry ring. The free entry loads every cycle whether or not a record
  // arrives, which keeps rec_valid off the enables of the wide registers.
  always_ff @(posedge core_clk) begin
    if (!holds_two) begin
      entry_record[write_pointer] <= {rec_data[63:57], rec_data[53:0]};
      entry_target[write_pointer] <= in_target;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      holds_one <= 1'b0;
      holds_two <= 1'b0;
      read_pointer <= 1'b0;
      write_pointer <= 1'b0;
    end else begin
      holds_one <= holds_two | store | (holds_one & ~consume);
      holds_two <= ~consume & (holds_two | (holds_one & store));
      read_pointer <= read_pointer ^ consume;
      write_pointer <= write_pointer ^ store;
    end
  end

  assign head_record = entry_record[read_pointer];
  assign empty = ~holds_one & ~(|transfer_target);

  // Head target for the next cycle
  always_comb begin
    head_target_next = head_target;
    if (consume) begin
      if (holds_two) begin
        head_target_next = entry_target[~read_pointer];
      end else begin
        head_target_next = store ? in_target : '0;
      end
    end else if (!holds_one) begin
      head_target_next = store ? in_target : '0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      head_target <= '0;
    end else begin
      head_target <= head_target_next;
    end
  end

  // Transfer register. Record and rank load every cycle, which keeps the
  // late grant off their enables; the target alone says whether they hold a
  // record.
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      transfer_target <= '0;
    end else begin
      transfer_target <= head_target & {SLICES{consume}};
    end
  end

  always_ff @(posedge core_clk) begin
    transfer_rank <= consume_rank;
    transfer_record <= head_record;
  end

  // Ready from a flop
  assign full_next = ~consume & (holds_two | (holds_one & store));

  always_ff @(posedge core_clk) begin
    if (!port_reset_n) begin
      rec_ready <= 1'b0;
    end else begin
      rec_ready <= admit & ~full_next;
    end
  end

endmodule
