// Slice as the idle proof sees it at its launch side. Records leave on the
// free choices offer and offer_last, limited by the launch credits as in the
// emitter, and sts_empty may rise on the free choice quiet. The slice's own
// promise holds it low while out_valid is high and in the cycle after, and
// while a wave is open (a record without out_last has left and its wave's
// last has not).
module idle_proof_slice
  import rco_pkg::*;
(
  input  logic              core_clk,
  input  logic              core_rst_n,
  input  logic              offer,
  input  logic              offer_last,
  input  logic              quiet,
  output logic              out_valid,
  output logic [REC_W-1:0]  out_data,
  output logic              out_last,
  input  logic              out_credit,
  output logic              sts_empty
);

  localparam int CREDIT_W = $clog2(LAUNCH_DEPTH + 1);

  logic                 send;
  logic                 credit_return;
  logic [CREDIT_W-1:0]  credits;
  logic                 wave_open;

  // Launch credits
  assign send = offer & (credits != '0);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      out_valid <= 1'b0;
      credit_return <= 1'b0;
      credits <= CREDIT_W'(LAUNCH_DEPTH);
    end else begin
      out_valid <= send;
      credit_return <= out_credit;
      if (send & ~credit_return) begin
        credits <= credits - 1'b1;
      end else if (credit_return & ~send) begin
        credits <= credits + 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (send) begin
      out_last <= offer_last;
    end
  end

  assign out_data = '0;

  // Status
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      wave_open <= 1'b0;
    end else if (out_valid) begin
      wave_open <= ~out_last;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      sts_empty <= 1'b1;
    end else begin
      sts_empty <= quiet & ~send & ~out_valid & ~wave_open;
    end
  end

endmodule
