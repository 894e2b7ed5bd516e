`timescale 1ns/1ps

`include "omx_scan_gate_watch.svh"

module omx_scan_bench;

  logic scan_clk = 1'b0;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;

  // chain table and flop probes of the level
  `include "scan_chains.svh"

  logic [SCAN_WIDTH-1:0] scan_in = '0;
  wire  [SCAN_WIDTH-1:0] scan_out;

  // bits taken by each scan input, one per rising edge
  bit sent [SCAN_WIDTH][$];
  int edges;
  int out_errors [CHAINS];
  int flop_errors [CHAINS];
  int unknown [CHAINS];

  // data inputs held at zero
`ifdef SCAN_TOP
  logic [31:0] rx_data0 = '0;
  logic [31:0] rx_data1 = '0;
  logic [31:0] rx_data2 = '0;
  logic [31:0] rx_data3 = '0;
  logic odu_ready = 1'b0;
`else
  logic [31:0] rx_data = '0;
  logic dsk_pop = 1'b0;
  logic dsk_flush = 1'b0;
`endif

  `include "omx_scan_dut.svh"

  // Every SDFH inverts from SI to QN, so the flop at a position holds the
  // bit taken that many edges earlier, inverted once for itself and once
  // for each flop ahead of it.
  function automatic bit expected(int chain, int position);
    int taken = edges - 1 - position;
    return sent[CHAIN_IN[chain]][taken] ^ ((position + 1) % 2);
  endfunction

  task automatic check_flop(int chain, int position, logic value);
    if (value === 1'bx || value === 1'bz) begin
      unknown[chain]++;
    end else if (value !== expected(chain, position)) begin
      if (flop_errors[chain] < 5) begin
        $display("SCAN chain %0d position %0d holds %b, expected %b", chain, position, value,
                 expected(chain, position));
      end
      flop_errors[chain]++;
    end
  endtask

  // Every end of a false or multicycle path between registers of one clock
  // must take SI at each of its clock edges in the shift, so that what the
  // exception leaves untimed is never captured.
  bit shifting = 1'b0;
  int end_edges [ENDS];
  int captures = 0;

  property no_capture_in_shift(clock, scan_enable);
    @(posedge clock) disable iff (!shifting) scan_enable === 1'b1;
  endproperty

  function automatic void capture_fault(int index, string name, logic scan_enable);
    end_edges[index]++;
    if (captures < 5) begin
      $display("SCAN no_capture_in_shift: %s captures at %0.3f ns, its SE is %b", name, $realtime, scan_enable);
    end
    captures++;
  endfunction

  `include "scan_ends.svh"

  function automatic bit gates_open();
    return omx_scan_gate_pkg::gates > 0 && omx_scan_gate_pkg::clocked_gates == omx_scan_gate_pkg::gates
           && omx_scan_gate_pkg::closed == 0;
  endfunction

  initial begin
    int seed;
    int failed;
    int unclocked;
    longint checked;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    // shift random bits through every chain and one more length
    shifting = 1'b1;
    omx_scan_gate_pkg::shifting = 1'b1;
    for (edges = 1; edges <= 2 * LONGEST + 8; edges++) begin
      for (int port = 0; port < SCAN_WIDTH; port++) begin
        automatic bit value = 1'($urandom);
        scan_in[port] = value;
        sent[port].push_back(value);
      end
      #5 scan_clk = 1'b1;
      #5 scan_clk = 1'b0;

      // Two neighbours swapped in the report hold equal bits half the
      // time, so the flops are compared over the last eight edges.
      if (edges > 2 * LONGEST) begin
        check_flops();
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edges >= CHAIN_LENGTH[chain]) begin
          automatic bit want = expected(chain, CHAIN_LENGTH[chain] - 1);
          if (scan_out[CHAIN_OUT[chain]] !== want) begin
            if (out_errors[chain] < 5) begin
              $display("SCAN chain %0d edge %0d scan_out[%0d] is %b, expected %b", chain, edges,
                       CHAIN_OUT[chain], scan_out[CHAIN_OUT[chain]], want);
            end
            out_errors[chain]++;
          end
        end
      end
    end
    edges--;
    shifting = 1'b0;
    omx_scan_gate_pkg::shifting = 1'b0;

    unclocked = 0;
    checked = 0;
    foreach (end_edges[index]) begin
      checked += end_edges[index];
      if (end_edges[index] == 0) begin
        unclocked++;
      end
    end
    $display("SCAN no_capture_in_shift over %0d exception ends: %0d edges checked, %0d captures, %0d ends never clocked %s",
             ENDS, checked, captures, unclocked, (captures || unclocked) ? "FAIL" : "ok");

    $display("SCAN clock gates: %0d watched, %0d clocked in the shift, %0d edges, %0d with the gate closed %s",
             omx_scan_gate_pkg::gates, omx_scan_gate_pkg::clocked_gates, omx_scan_gate_pkg::edges,
             omx_scan_gate_pkg::closed, gates_open() ? "ok" : "FAIL");

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN chain %0d scan_in[%0d] to scan_out[%0d] length %0d: %0d output errors, %0d flop errors, %0d unknown %s",
               chain, CHAIN_IN[chain], CHAIN_OUT[chain], CHAIN_LENGTH[chain], out_errors[chain],
               flop_errors[chain], unknown[chain],
               (out_errors[chain] || flop_errors[chain] || unknown[chain]) ? "FAIL" : "ok");
      if (out_errors[chain] || flop_errors[chain] || unknown[chain]) begin
        failed++;
      end
    end
    if (failed || captures || unclocked || !gates_open()) begin
      $display("SCAN FAIL (%0d of %0d chains, %0d faults at exception ends, clock gates %s)", failed, CHAINS,
               captures + unclocked, gates_open() ? "open" : "not all open");
      $error("scan shift failed");
    end else begin
      $display("SCAN PASS (%0d chains, %0d edges, %0d exception ends)", CHAINS, edges, ENDS);
    end
    $finish;
  end

endmodule
