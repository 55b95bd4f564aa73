// Launch FIFO of one slice, behind the corridor tap register. The records sit
// in an addressed array, while the last flags move down a short shift queue
// so that the head's flag is a flop. Whether the FIFO holds one entry and
// whether a second stands behind the head are flops too, as the arbiter reads
// them. Each pop returns a credit to the slice's emitter.
module rco_launch_fifo
  import rco_pkg::*;
(
  input  logic              core_clk,
  input  logic              reset_n,
  input  logic              out_valid,
  input  logic [REC_W-1:0]  out_data,
  input  logic              out_last,
  output logic              out_credit,
  input  logic              pop,
  output logic              incoming,
  output logic              not_empty,
  output logic              has_second,
  output logic              head_last,
  output logic [REC_W-1:0]  head_record,
  output logic              drained
);

  localparam int DEPTH = LAUNCH_DEPTH;

  logic [REC_W-1:0]    tap_data;
  logic                tap_last;
  logic [REC_W-1:0]    entry_record [DEPTH];
  logic [DEPTH-1:0]    write_slot;
  logic [DEPTH-1:0]    read_slot;
  logic [DEPTH:0]      fill;
  logic [DEPTH:0]      position;
  logic [DEPTH:0]      fill_next;
  logic [DEPTH-1:0]    last_queue;
  logic [DEPTH-1:0]    last_queue_next;

  // Corridor tap
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      incoming <= 1'b0;
    end else begin
      incoming <= out_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    tap_data <= out_data;
    tap_last <= out_last;
  end

  // Storage
  always_ff @(posedge core_clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (incoming & write_slot[e]) begin
        entry_record[e] <= tap_data;
      end
    end
  end

  // Occupancy as a one-hot count, and the last flags in order from the head
  assign position = pop ? (fill >> 1) : fill;
  assign fill_next = incoming ? (position << 1) : position;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      if (incoming & position[i]) begin
        last_queue_next[i] = tap_last;
      end else if (pop & (i < DEPTH - 1)) begin
        last_queue_next[i] = last_queue[(i + 1) % DEPTH];
      end else begin
        last_queue_next[i] = last_queue[i];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      write_slot <= DEPTH'(1);
      read_slot <= DEPTH'(1);
      fill <= (DEPTH + 1)'(1);
      not_empty <= 1'b0;
      has_second <= 1'b0;
      last_queue <= '0;
      out_credit <= 1'b0;
    end else begin
      if (incoming) begin
        write_slot <= {write_slot[DEPTH-2:0], write_slot[DEPTH-1]};
      end
      if (pop) begin
        read_slot <= {read_slot[DEPTH-2:0], read_slot[DEPTH-1]};
      end
      fill <= fill_next;
      not_empty <= ~fill_next[0];
      has_second <= ~fill_next[0] & ~fill_next[1];
      last_queue <= last_queue_next;
      out_credit <= pop;
    end
  end

  assign head_last = last_queue[0];

  // Head read
  always_comb begin
    head_record = '0;
    for (int e = 0; e < DEPTH; e++) begin
      head_record = head_record | (entry_record[e] & {REC_W{read_slot[e]}});
    end
  end

  assign drained = ~incoming & ~not_empty;

endmodule
