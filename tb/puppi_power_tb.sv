// Power-up bench: the top-level bench with the register port's flops set
// to a write request that csr_req never made, as power-up or the end of a
// scan shift may leave them. Only this file reaches inside the design;
// the bench that the sign-off runs does not. Run it with
// tests/run_bench.sh --power-up.
module puppi_power_tb;

  puppi_tb tb ();

  // The port waits for done with a write of 0x00000BAD to DR2_MIN, its reset
  // synchronizer released, and csr_req sampled high or low
  always @(posedge tb.plant_port) begin
    force tb.dut.u_csr.request_in    = tb.plant_sampled;
    force tb.dut.u_csr.port_state    = 2'd1;
    force tb.dut.u_csr.request_level = 1'b1;
    force tb.dut.u_csr.command_write = 1'b1;
    force tb.dut.u_csr.command_addr  = 16'h0011;
    force tb.dut.u_csr.command_wdata = 32'h0000_0BAD;
    #1.0;
    release tb.dut.u_csr.request_in;
    release tb.dut.u_csr.port_state;
    release tb.dut.u_csr.request_level;
    release tb.dut.u_csr.command_write;
    release tb.dut.u_csr.command_addr;
    release tb.dut.u_csr.command_wdata;
    if (tb.dut.u_csr.port_state === 2'd1 && tb.dut.u_csr.request_level === 1'b1 &&
        tb.dut.u_csr.command_addr === 16'h0011 && tb.dut.u_csr.command_wdata === 32'h0000_0BAD)
      tb.planted = 1'b1;
  end

endmodule
