// The project bench with a check on the address units' clock gates.
`timescale 1ns/1ps

module seq_gate_tb;

  localparam int UNITS = 4;
  localparam int STREAMS = 4;
  localparam int REPORTED = 20;

  seq_tb bench ();

  // ADDRESS UNIT TAPS
  // Gate enables and stage U state are read inside the units, since an idle unit whose stream clock still runs
  // reloads the same addresses and shows nothing at the ports.
  logic [UNITS-1:0]   unit_reset;
  logic [UNITS-1:0]   unit_leaving;
  logic [UNITS-1:0]   unit_stepped;
  logic [UNITS-1:0]   unit_loads;
  logic [2:0]         unit_load_stream [UNITS];
  logic [STREAMS-1:0] address_gate [UNITS];
  logic [STREAMS-1:0] descriptor_gate [UNITS];

`define ADDRESS_UNIT_TAPS(index, unit) \
  assign unit_reset[index] = bench.dut.unit.rst_q; \
  assign unit_leaving[index] = bench.dut.unit.u_valid && !bench.dut.unit.stall_q; \
  assign unit_stepped[index] = bench.dut.unit.u_step != 4'd0; \
  assign unit_loads[index] = bench.dut.unit.u_load; \
  assign unit_load_stream[index] = bench.dut.unit.u_load_stream; \
  for (genvar s = 0; s < STREAMS; s++) begin : g_``unit \
    assign address_gate[index][s] = bench.dut.unit.g_stream[s].u_address_gate.enable; \
    assign descriptor_gate[index][s] = bench.dut.unit.g_stream[s].u_descriptor_gate.enable; \
  end

  `ADDRESS_UNIT_TAPS(0, u_addr_dma0)
  `ADDRESS_UNIT_TAPS(1, u_addr_dma1)
  `ADDRESS_UNIT_TAPS(2, u_addr_mtx)
  `ADDRESS_UNIT_TAPS(3, u_addr_vec)
`undef ADDRESS_UNIT_TAPS

  // GATE CHECK
  // A stream's address clock runs only in reset or as its unit's bundle leaves U with a level stepped or a load of
  // that stream; its descriptor clock only in reset or on that load. Sample at the falling edge: every tap comes
  // from registers on clk and already holds what the next rising edge clocks with, and the bench's own processes,
  // which all run at the rising edge, cannot race the sample.
  int unsigned judged_cycles = 0;
  int unsigned stream_cycles = 0;
  int unsigned address_shut = 0;
  int unsigned descriptor_shut = 0;
  int unsigned violations = 0;

  function automatic void report(int unit, int stream, string what);
    violations++;
    if (violations <= REPORTED)
      $display("GATE edge %0d: %s stream %0d: %s", bench.edge_count, bench.channel_name(unit), stream, what);
  endfunction

  always @(negedge bench.clk) begin
    if (bench.reset_acted && !bench.scan_en) begin
      judged_cycles++;
      for (int u = 0; u < UNITS; u++) begin
        for (int s = 0; s < STREAMS; s++) begin
          bit loads_stream;
          loads_stream = unit_leaving[u] && unit_loads[u] && unit_load_stream[u] == 3'(s);
          stream_cycles++;
          if (address_gate[u][s] === 1'b0) address_shut++;
          if (descriptor_gate[u][s] === 1'b0) descriptor_shut++;
          if (address_gate[u][s] !== 1'b0 && !unit_reset[u] && !(unit_leaving[u] && unit_stepped[u]) && !loads_stream)
            report(u, s, "address clock gate open in a cycle without a step or a load");
          if (descriptor_gate[u][s] !== 1'b0 && !unit_reset[u] && !loads_stream)
            report(u, s, "descriptor clock gate open in a cycle without a load");
        end
      end
    end
  end

  // RESULT
  final begin
    if (judged_cycles == 0)
      $display("GATE FAIL no cycle was judged");
    else if (violations != 0)
      $display("GATE FAIL %0d open gates in %0d cycles", violations, judged_cycles);
    else
      $display("GATE PASS %0d cycles, address clocks shut in %0d and descriptor clocks in %0d of %0d stream cycles",
               judged_cycles, address_shut, descriptor_shut, stream_cycles);
  end

endmodule
