`timescale 1ns/1ps

module dsb_reset_tb;

  localparam int CHAINS = dsb_pkg::SCAN_CHAINS_DEFAULT;
  localparam logic [1:0] RDSNP = 2'd2;
  localparam logic [1:0] RSP = 2'd0;
  localparam logic [1:0] RSPD = 2'd1;
  localparam logic [1:0] SRSPD = 2'd1;
  localparam logic [11:0] TAG = 12'h5a3;
  localparam logic [45:0] LINE = 46'h0123_4567_89ab;

  logic clk = 0;
  logic pclk = 0;
  logic rst_n = 0;
  logic presetn = 0;
  always #0.5 clk = ~clk;
  initial begin
    #0.37;
    forever #5 pclk = ~pclk;
  end

  logic host_snp_valid = 0;
  logic [95:0] host_snp_data = '0;
  logic host_rsp_ready = 1;
  logic host_dat_ready = 1;
  wire host_snp_credit, host_rsp_valid, host_dat_valid, host_dat_last;
  wire [127:0] host_rsp_hdr;
  wire [255:0] host_dat_data;
  logic [7:0] req_credit = '0;
  logic [7:0] up_valid = '0;
  logic [79:0] up_hdr [8];
  logic [127:0] up_data [8];
  wire [7:0] req_valid;
  wire [71:0] req_data [8];
  wire [7:0] up_ready;
  logic apb_psel = 0;
  logic apb_penable = 0;
  logic apb_pwrite = 0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready, apb_pslverr;
  wire [CHAINS-1:0] scan_out;

  initial begin
    for (int c = 0; c < 8; c++) begin
      up_hdr[c] = '0;
      up_data[c] = '0;
    end
  end

  dsb dut (
    .clk(clk), .rst_n(rst_n), .pclk(pclk), .presetn(presetn),
    .host_snp_valid(host_snp_valid), .host_snp_data(host_snp_data), .host_snp_credit(host_snp_credit),
    .host_rsp_valid(host_rsp_valid), .host_rsp_hdr(host_rsp_hdr), .host_rsp_ready(host_rsp_ready),
    .host_dat_valid(host_dat_valid), .host_dat_data(host_dat_data), .host_dat_last(host_dat_last),
    .host_dat_ready(host_dat_ready),
    .cl0_req_valid(req_valid[0]), .cl0_req_data(req_data[0]), .cl0_req_credit(req_credit[0]),
    .cl0_up_valid(up_valid[0]), .cl0_up_hdr(up_hdr[0]), .cl0_up_data(up_data[0]), .cl0_up_ready(up_ready[0]),
    .cl1_req_valid(req_valid[1]), .cl1_req_data(req_data[1]), .cl1_req_credit(req_credit[1]),
    .cl1_up_valid(up_valid[1]), .cl1_up_hdr(up_hdr[1]), .cl1_up_data(up_data[1]), .cl1_up_ready(up_ready[1]),
    .cl2_req_valid(req_valid[2]), .cl2_req_data(req_data[2]), .cl2_req_credit(req_credit[2]),
    .cl2_up_valid(up_valid[2]), .cl2_up_hdr(up_hdr[2]), .cl2_up_data(up_data[2]), .cl2_up_ready(up_ready[2]),
    .cl3_req_valid(req_valid[3]), .cl3_req_data(req_data[3]), .cl3_req_credit(req_credit[3]),
    .cl3_up_valid(up_valid[3]), .cl3_up_hdr(up_hdr[3]), .cl3_up_data(up_data[3]), .cl3_up_ready(up_ready[3]),
    .cl4_req_valid(req_valid[4]), .cl4_req_data(req_data[4]), .cl4_req_credit(req_credit[4]),
    .cl4_up_valid(up_valid[4]), .cl4_up_hdr(up_hdr[4]), .cl4_up_data(up_data[4]), .cl4_up_ready(up_ready[4]),
    .cl5_req_valid(req_valid[5]), .cl5_req_data(req_data[5]), .cl5_req_credit(req_credit[5]),
    .cl5_up_valid(up_valid[5]), .cl5_up_hdr(up_hdr[5]), .cl5_up_data(up_data[5]), .cl5_up_ready(up_ready[5]),
    .cl6_req_valid(req_valid[6]), .cl6_req_data(req_data[6]), .cl6_req_credit(req_credit[6]),
    .cl6_up_valid(up_valid[6]), .cl6_up_hdr(up_hdr[6]), .cl6_up_data(up_data[6]), .cl6_up_ready(up_ready[6]),
    .cl7_req_valid(req_valid[7]), .cl7_req_data(req_data[7]), .cl7_req_credit(req_credit[7]),
    .cl7_up_valid(up_valid[7]), .cl7_up_hdr(up_hdr[7]), .cl7_up_data(up_data[7]), .cl7_up_ready(up_ready[7]),
    .apb_psel(apb_psel), .apb_penable(apb_penable), .apb_pwrite(apb_pwrite), .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata), .apb_prdata(apb_prdata), .apb_pready(apb_pready), .apb_pslverr(apb_pslverr),
    .scan_en(1'b0), .scan_in('0), .scan_out(scan_out)
  );

  // Every control output is checked bit by bit, because $isunknown of a concatenation is wrong in Icarus.
  // Outputs change at rising edges and are read at falling edges.
  bit checking = 0;
  int failures = 0;

  task automatic report_unknown(string name, logic value);
    if ($isunknown(value)) begin
      failures++;
      if (failures <= 20) begin
        $display("FAIL %0s unknown at %0t", name, $realtime);
      end
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      report_unknown("host_snp_credit", host_snp_credit);
      report_unknown("host_rsp_valid", host_rsp_valid);
      report_unknown("host_dat_valid", host_dat_valid);
      for (int c = 0; c < 8; c++) begin
        report_unknown($sformatf("cl%0d_req_valid", c), req_valid[c]);
        report_unknown($sformatf("cl%0d_up_ready", c), up_ready[c]);
      end
      for (int i = 0; i < CHAINS; i++) begin
        report_unknown($sformatf("scan_out[%0d]", i), scan_out[i]);
      end
    end
  end

  always @(negedge pclk) begin
    if (checking) begin
      report_unknown("apb_pready", apb_pready);
      report_unknown("apb_pslverr", apb_pslverr);
      for (int i = 0; i < 32; i++) begin
        report_unknown($sformatf("apb_prdata[%0d]", i), apb_prdata[i]);
      end
    end
  end

  // Each reset is held for its required time, both together: rst_n 16 clk cycles and presetn 4 pclk cycles.
  // The fault run leaves one of them out.
  string omitted = "";
  initial begin
    $timeformat(-9, 1, " ns", 0);
    void'($value$plusargs("omit_reset=%s", omitted));
    rst_n = omitted == "core";
    presetn = omitted == "apb";
    fork
      repeat (16) @(posedge clk);
      repeat (4) @(posedge pclk);
    join
    checking = 1;
    @(negedge clk);
    rst_n = 1;
    presetn = 1;
  end

  // host: counts credits and sends one read snoop with the first
  int credits = 0;
  bit snoop_sent = 0;
  always @(negedge clk) begin
    host_snp_valid <= 0;
    if (checking && rst_n && host_snp_credit === 1'b1) begin
      credits++;
      if (!snoop_sent) begin
        host_snp_valid <= 1;
        host_snp_data <= {36'd0, LINE, TAG, RDSNP};
        snoop_sent = 1;
      end
    end
  end

  // Each cluster answers its request on its upstream channel and returns the request credit. Cluster 0 replies
  // with a full dirty line, the others without data.
  bit [7:0] requested = '0;
  logic [5:0] tracker [8];
  int taken [8];
  initial begin
    for (int c = 0; c < 8; c++) begin
      taken[c] = 0;
    end
  end

  always @(posedge clk) begin
    for (int c = 0; c < 8; c++) begin
      if (up_valid[c] && up_ready[c] === 1'b1) begin
        taken[c]++;
      end
    end
  end

  always @(negedge clk) begin
    for (int c = 0; c < 8; c++) begin
      logic [79:0] header;
      int length;
      req_credit[c] <= 0;
      if (req_valid[c] === 1'b1 && !requested[c]) begin
        requested[c] = 1;
        tracker[c] = req_data[c][7:2];
        req_credit[c] <= 1;
      end
      length = c == 0 ? 4 : 1;
      header = '0;
      header[1:0] = c == 0 ? RSPD : RSP;
      header[7:2] = tracker[c];
      header[49:48] = 2'(taken[c]);
      header[65:50] = c == 0 ? 16'hffff : 16'h0000;
      header[67] = taken[c] == length - 1;
      up_valid[c] <= requested[c] && taken[c] < length;
      up_hdr[c] <= header;
      up_data[c] <= {4{32'hc0de_0000 + 32'(taken[c])}};
    end
  end

  // host: takes the response header and its two data beats, every byte of which cluster 0 wrote
  int headers = 0;
  int beats = 0;
  always @(posedge clk) begin
    if (host_rsp_valid === 1'b1 && host_rsp_ready) begin
      headers++;
      if (host_rsp_hdr[1:0] !== SRSPD || host_rsp_hdr[13:2] !== TAG || host_rsp_hdr[59:14] !== LINE ||
          host_rsp_hdr[123:60] !== '1) begin
        $display("FAIL response header %h, expected tag %h, line %h and every byte valid", host_rsp_hdr, TAG, LINE);
        failures++;
      end
    end
    if (host_dat_valid === 1'b1 && host_dat_ready) begin
      beats++;
      for (int i = 0; i < 256; i++) begin
        report_unknown($sformatf("host_dat_data[%0d] of beat %0d", i, beats), host_dat_data[i]);
      end
    end
  end

  // one register read once both resets have ended
  logic [31:0] read_data;
  bit read_error;
  bit read_done = 0;
  initial begin
    wait (checking && rst_n && presetn);
    repeat (20) @(posedge pclk);
    @(negedge pclk);
    apb_psel = 1;
    apb_paddr = 12'h000;
    @(negedge pclk);
    apb_penable = 1;
    for (int cycle = 0; cycle < 20 && !read_done; cycle++) begin
      @(posedge pclk);
      if (apb_pready === 1'b1) begin
        read_data = apb_prdata;
        read_error = apb_pslverr;
        read_done = 1;
      end
    end
    @(negedge pclk);
    apb_psel = 0;
    apb_penable = 0;
  end

  initial begin
    #2000;
    checking = 0;
    if (!snoop_sent || headers != 1 || beats != 2) begin
      $display("FAIL the snoop did not go through: sent %0d, %0d credits, %0d requests, %0d headers, %0d beats",
               snoop_sent, credits, $countones(requested), headers, beats);
      failures++;
    end
    if (!read_done || read_error) begin
      $display("FAIL the register read %0s", read_done ? "ended with an error" : "did not end");
      failures++;
    end
    $display("reset: %0d credits, %0d requests, %0d headers, %0d data beats, ID %h, %0d failures", credits,
             $countones(requested), headers, beats, read_data, failures);
    if (failures != 0) begin
      $fatal(1, "reset check failed");
    end
    $display("reset check passed");
    $finish;
  end

endmodule
