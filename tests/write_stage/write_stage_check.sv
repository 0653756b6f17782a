// Write-stage hold check

module isq_write_hold_check (
  input         clk,
  input [3:0]   group_live,
  input [349:0] fields
);

  bit           idle = 1'b0;
  logic [349:0] held;
  int           edges = 0;

  // Compare across every edge that closed a cycle without a live micro-op
  always @(posedge clk) begin
    if (idle) begin
      edges++;
      if (fields !== held)
        menhaden_isq_tb.fail($sformatf("write-stage data registers loaded without a live micro-op: %h to %h",
                                       held, fields));
    end
    idle <= (group_live == 4'd0);
    held <= fields;
  end

  final
    $display("[cycle %0d] write-stage data registers held across %0d edges without a live micro-op",
             menhaden_isq_tb.cycle, edges);

endmodule

bind isq_steer isq_write_hold_check u_write_hold_check (
  .clk(clk),
  .group_live(group_live),
  .fields({write_src1_tag, write_src1_valid, write_src2_tag, write_src2_valid, write_dst_tag, write_dst_valid,
           write_fast, write_agu, write_seq, write_rob, write_row, write_ready1, write_ready2, write_open1,
           write_open2, write_payload})
);
