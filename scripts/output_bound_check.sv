// Output bound of the candidate output and the port's transfers, bound into the top-level runs
module output_bound_check #(
  parameter int BUFFER_WORDS = 1
) (
  input logic        clk,
  input logic        rst2,
  input logic        port_reset,
  input logic        run3,
  input logic        arrive,
  input logic        out_valid,
  input int          buffer_fill,
  input logic        cand_pending,
  input logic        read_enable,
  input logic        cand_valid,
  input logic        cand_ready,
  input logic [31:0] cand_id,
  input logic [63:0] cand_mask
);

  int    cycle = 0;
  int    transfers = 0;
  int    arrivals = 0;
  int    buffered = 0;
  int    full_arrivals = 0;
  int    credit_waits = 0;
  int    file = 0;
  string path;

  initial begin
    if ($value$plusargs("transfers=%s", path)) begin
      file = $fopen(path, "w");
      if (file == 0) begin
        $display("OUTPUT BOUND FAIL: cannot write the transfers to %s", path);
        $error("cannot open %s", path);
      end
    end
  end

  // The checks start with the port's reset, two edges before the unit's own, because what the
  // unit moves in between is discarded by the reset.
  always @(posedge clk) begin
    cycle <= cycle + 1;

    if (!port_reset && !rst2) begin
      if (arrive) begin
        arrivals++;
        if (out_valid && !cand_ready)
          buffered++;
      end
      if (arrive && out_valid && buffer_fill == BUFFER_WORDS && !cand_ready) begin
        full_arrivals++;
        $display("OUTPUT BOUND FAIL: cycle %0d: a candidate arrived while the output register and all %0d buffer words were full and cand_ready was low",
                 cycle, BUFFER_WORDS);
        $error("candidate output overflow at cycle %0d", cycle);
      end
      if (cand_pending && !read_enable && run3) begin
        credit_waits++;
        $display("OUTPUT BOUND FAIL: cycle %0d: a candidate FIFO read waited for a credit while run3 was high", cycle);
        $error("candidate FIFO read held by the credits at cycle %0d", cycle);
      end
    end

    // transcript
    if (cand_valid && cand_ready && !port_reset) begin
      transfers++;
      if (file != 0)
        $fdisplay(file, "%0d %08h %016h", cycle, cand_id, cand_mask);
      else
        $display("transfer %0d %08h %016h", cycle, cand_id, cand_mask);
    end
  end

  final begin
    if (file != 0)
      $fclose(file);
    $display("output bound: %0d transfers, %0d arrivals, %0d of them behind a waiting output register, %0d into a full output stage, %0d reads held by a credit",
             transfers, arrivals, buffered, full_arrivals, credit_waits);
    if (full_arrivals == 0 && credit_waits == 0)
      $display("OUTPUT BOUND PASS");
    else
      $display("OUTPUT BOUND FAIL");
  end

endmodule

bind dsc_cand_output output_bound_check #(
  .BUFFER_WORDS(BUFFER_WORDS)
) u_output_bound_check (
  .clk(clk),
  .rst2(rst2),
  .port_reset(port_reset),
  .run3(run3),
  .arrive(arrive),
  .out_valid(out_valid),
  .buffer_fill(int'(buf_used)),
  .cand_pending(cand_pending),
  .read_enable(read_enable),
  .cand_valid(cand_valid),
  .cand_ready(cand_ready),
  .cand_id(cand_id),
  .cand_mask(cand_mask)
);
