`timescale 1ns/1ps

module omx_capture_bench;

  logic scan_clk = 1'b0;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;

  // level sizes and held inputs
  `include "capture_level.svh"

  logic [SCAN_WIDTH-1:0] scan_in = '0;
  wire  [SCAN_WIDTH-1:0] scan_out;

  logic [INPUT_BITS-1:0] inputs [PATTERNS];
  logic loaded [PATTERNS * FLOPS];

  `include "omx_scan_dut.svh"

`ifdef CAPTURE_RTL

  // register values after the deposit, then after the capture edge
  logic observed [2 * PATTERNS * FLOPS];
  logic [127:0] macro_outputs [PATTERNS * MACROS];

  `include "capture_rtl.svh"

  initial begin
    $readmemb("load.mem", loaded);
    $readmemb("inputs.mem", inputs);
`ifdef SCAN_TOP
    $readmemb("macro_outputs.mem", macro_outputs);
`endif
    scan_en = 1'b0;
    #10;

    // Each load is deposited while scan_clk is low, and the macros' read
    // registers take the outputs that the netlist run saw at its edge.
    for (int pattern = 0; pattern < PATTERNS; pattern++) begin
      apply_inputs(inputs[pattern]);
      deposit(pattern * FLOPS);
`ifdef SCAN_TOP
      force_macros(pattern * MACROS);
`endif
      #1 sample(pattern * FLOPS);
      #4 scan_clk = 1'b1;
      #1 sample((PATTERNS + pattern) * FLOPS);
      #4 scan_clk = 1'b0;
    end

    $writememb("readback.mem", observed, 0, PATTERNS * FLOPS - 1);
    $writememb("expected.mem", observed, PATTERNS * FLOPS, 2 * PATTERNS * FLOPS - 1);
    $display("CAPTURE RTL DONE patterns %0d", PATTERNS);
    $finish;
  end

`else

  logic captured [PATTERNS * FLOPS];
  int load_errors = 0;

  function automatic logic [127:0] random_word();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  `include "capture_netlist.svh"

  // SDFH keeps only QN, so a flop that holds the RTL value v shows ~v
  task automatic check_flop(int pattern, int chain, int position, logic value);
    automatic logic want = loaded[pattern * FLOPS + CHAIN_OFFSET[chain] + position];
    if (value !== ~want) begin
      if (load_errors < 5) begin
        $display("CAPTURE pattern %0d chain %0d position %0d loaded QN %b, expected %b", pattern, chain,
                 position, value, ~want);
      end
      load_errors++;
    end
  endtask

  initial begin
    int seed;
    int file;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $readmemb("load.mem", loaded);
    $readmemb("inputs.mem", inputs);
    file = $fopen("macro_outputs.mem", "w");

    // A first pass of random bits makes every flop known. The macros are
    // filled after it, since a write in that pass can store unknown bits,
    // and reads from then on give known outputs at the capture edges.
    for (int shift = 0; shift < LONGEST; shift++) begin
      scan_in = SCAN_WIDTH'({$urandom, $urandom});
      #5 scan_clk = 1'b1;
      #5 scan_clk = 1'b0;
    end
    fill_macros();

    // Each pass unloads the last pattern while it loads the next. A flop at
    // position p holds the bit shifted in p edges before the end, inverted
    // once for each flop ahead of it, and the last flop's QN drives scan_out.
    for (int pattern = 0; pattern <= PATTERNS; pattern++) begin
      if (pattern < PATTERNS) begin
        apply_inputs(inputs[pattern]);
      end
      for (int shift = 0; shift < LONGEST; shift++) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          automatic int length = CHAIN_LENGTH[chain];
          automatic int position = LONGEST - 1 - shift;
          if (pattern > 0 && shift < length) begin
            captured[(pattern - 1) * FLOPS + CHAIN_OFFSET[chain] + length - 1 - shift] =
                scan_out[CHAIN_OUT[chain]] ^ 1'(shift % 2) ^ 1'b1;
          end
          if (pattern < PATTERNS && position < length) begin
            scan_in[CHAIN_IN[chain]] = loaded[pattern * FLOPS + CHAIN_OFFSET[chain] + position] ^ 1'(position % 2);
          end else begin
            scan_in[CHAIN_IN[chain]] = 1'($urandom);
          end
        end
        #5 scan_clk = 1'b1;
        #5 scan_clk = 1'b0;
      end
      if (pattern == PATTERNS) begin
        break;
      end

      // one capture edge
      check_loaded(pattern);
      #1 scan_en = 1'b0;
      #3 write_macros(file);
      #1 scan_clk = 1'b1;
      #5 scan_clk = 1'b0;
      #1 scan_en = 1'b1;
    end

    $fclose(file);
    $writememb("captured.mem", captured);
    $display("CAPTURE NETLIST DONE patterns %0d load errors %0d", PATTERNS, load_errors);
    $finish;
  end

`endif

endmodule
