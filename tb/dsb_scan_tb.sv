`timescale 1ns/10ps

module dsb_scan_tb;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam int MAX_CYCLES = 1024;
  localparam int MATCH_BITS = 64;

  // netlist ports; every functional input is held low
  logic clk = 0;
  logic pclk = 0;
  logic rst_n = 0;
  logic presetn = 0;
  logic host_snp_valid = 0;
  logic [95:0] host_snp_data = '0;
  logic host_rsp_ready = 0;
  logic host_dat_ready = 0;
  wire host_snp_credit, host_rsp_valid, host_dat_valid, host_dat_last;
  wire [127:0] host_rsp_hdr;
  wire [255:0] host_dat_data;
  logic cl0_req_credit = 0, cl1_req_credit = 0, cl2_req_credit = 0, cl3_req_credit = 0;
  logic cl4_req_credit = 0, cl5_req_credit = 0, cl6_req_credit = 0, cl7_req_credit = 0;
  logic cl0_up_valid = 0, cl1_up_valid = 0, cl2_up_valid = 0, cl3_up_valid = 0;
  logic cl4_up_valid = 0, cl5_up_valid = 0, cl6_up_valid = 0, cl7_up_valid = 0;
  logic [79:0] cl0_up_hdr = '0, cl1_up_hdr = '0, cl2_up_hdr = '0, cl3_up_hdr = '0;
  logic [79:0] cl4_up_hdr = '0, cl5_up_hdr = '0, cl6_up_hdr = '0, cl7_up_hdr = '0;
  logic [127:0] cl0_up_data = '0, cl1_up_data = '0, cl2_up_data = '0, cl3_up_data = '0;
  logic [127:0] cl4_up_data = '0, cl5_up_data = '0, cl6_up_data = '0, cl7_up_data = '0;
  wire cl0_req_valid, cl1_req_valid, cl2_req_valid, cl3_req_valid;
  wire cl4_req_valid, cl5_req_valid, cl6_req_valid, cl7_req_valid;
  wire [71:0] cl0_req_data, cl1_req_data, cl2_req_data, cl3_req_data;
  wire [71:0] cl4_req_data, cl5_req_data, cl6_req_data, cl7_req_data;
  wire cl0_up_ready, cl1_up_ready, cl2_up_ready, cl3_up_ready;
  wire cl4_up_ready, cl5_up_ready, cl6_up_ready, cl7_up_ready;
  logic apb_psel = 0;
  logic apb_penable = 0;
  logic apb_pwrite = 0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready, apb_pslverr;
  logic scan_en = 1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  dsb dut (.*);

  // both clocks at the shift rate, pclk a quarter period behind
  always #5 clk = ~clk;
  initial begin
    #2.5;
    forever #5 pclk = ~pclk;
  end

  // traced chains: index, flops (-1 when broken), inversion, clocked by pclk
  int traced_length [CHAINS];
  bit traced_inverted [CHAINS];
  bit on_pclk [CHAINS];
  int cycles;
  initial begin
    string path;
    int file;
    int chain;
    int length;
    int inverted;
    int apb;
    int longest;
    if (!$value$plusargs("trace=%s", path)) begin
      $fatal(1, "scan: no +trace=FILE");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "scan: cannot read %s", path);
    end
    for (int c = 0; c < CHAINS; c++) begin
      if ($fscanf(file, "%d %d %d %d", chain, length, inverted, apb) != 4 || chain != c) begin
        $fatal(1, "scan: %s has no line for chain %0d", path, c);
      end
      traced_length[c] = length;
      traced_inverted[c] = inverted;
      on_pclk[c] = apb;
    end
    $fclose(file);
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      longest = traced_length[c] > longest ? traced_length[c] : longest;
    end
    cycles = longest + 2 * MATCH_BITS;
  end

  // random patterns, a different one on every chain
  logic [MAX_CYCLES-1:0] pattern [CHAINS];
  logic [MAX_CYCLES:0] sampled [CHAINS];
  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    for (int c = 0; c < CHAINS; c++) begin
      for (int bit_index = 0; bit_index < MAX_CYCLES; bit_index++) begin
        pattern[c][bit_index] = $random(seed);
      end
      sampled[c] = 'x;
      scan_in[c] = pattern[c][0];
    end
  end

  // Each chain is sampled and driven at the falling edge of its own clock, so that after k rising edges the
  // output of a chain of length L shows the bit driven before edge k - L + 1.
  int clk_edges = 1;
  int pclk_edges = 1;
  always @(negedge clk) begin
    if (clk_edges <= cycles) begin
      for (int c = 0; c < CHAINS; c++) begin
        if (!on_pclk[c]) begin
          sampled[c][clk_edges] = scan_out[c];
          scan_in[c] = pattern[c][clk_edges];
        end
      end
      clk_edges++;
    end
  end

  always @(negedge pclk) begin
    if (pclk_edges <= cycles) begin
      for (int c = 0; c < CHAINS; c++) begin
        if (on_pclk[c]) begin
          sampled[c][pclk_edges] = scan_out[c];
          scan_in[c] = pattern[c][pclk_edges];
        end
      end
      pclk_edges++;
    end
  end

  // The measured length is the delay at which the output repeats the input, over at least MATCH_BITS bits,
  // with or without inversion. An unknown bit matches nothing.
  function automatic bit repeats_input(int c, int delay, bit inverted);
    logic [MAX_CYCLES:0] mask;
    logic [MAX_CYCLES:0] expected;
    mask = ({{MAX_CYCLES{1'b0}}, 1'b1} << (cycles - delay + 1)) - 1;
    expected = {1'b0, pattern[c]} ^ {(MAX_CYCLES + 1){inverted}};
    return ((sampled[c] >> delay) & mask) === (expected & mask);
  endfunction

  initial begin
    int failures;
    int found_length;
    bit found_inverted;
    int unknown;
    wait (cycles > 0);
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "scan: %0d shift cycles needed, the bench holds %0d", cycles, MAX_CYCLES);
    end
    wait (clk_edges > cycles && pclk_edges > cycles);
    failures = 0;
    for (int c = 0; c < CHAINS; c++) begin
      found_length = -1;
      found_inverted = 0;
      for (int delay = 1; delay <= cycles - MATCH_BITS && found_length < 0; delay++) begin
        if (repeats_input(c, delay, 0)) begin
          found_length = delay;
        end else if (repeats_input(c, delay, 1)) begin
          found_length = delay;
          found_inverted = 1;
        end
      end
      unknown = 0;
      for (int k = (traced_length[c] > 0 ? traced_length[c] : 1); k <= cycles; k++) begin
        unknown += $isunknown(sampled[c][k]);
      end
      if (found_length < 0) begin
        $display("FAIL chain %0d: the output never repeats the input (traced %0d flops, %0d unknown bits)",
                 c, traced_length[c], unknown);
        failures++;
      end else if (found_length != traced_length[c] || found_inverted != traced_inverted[c]) begin
        $display("FAIL chain %0d: shifts through %0d flops%s, traced %0d%s, %0d unknown bits", c, found_length,
                 found_inverted ? " inverting" : "", traced_length[c], traced_inverted[c] ? " inverting" : "",
                 unknown);
        failures++;
      end else begin
        $display("PASS chain %0d: %0d flops on %0s, %0s, %0d bits compared", c, found_length,
                 on_pclk[c] ? "pclk" : "clk", found_inverted ? "inverting" : "not inverting",
                 cycles - found_length + 1);
      end
    end
    $display("scan shift: %0d chains, %0d cycles, %0d failures", CHAINS, cycles, failures);
    if (failures != 0) begin
      $fatal(1, "scan shift failed");
    end
    $finish;
  end

endmodule
