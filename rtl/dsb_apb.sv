module dsb_apb (
  input  logic        pclk,
  input  logic        presetn_sync,
  input  logic        apb_psel,
  // verilator lint_off UNUSEDSIGNAL
  input  logic        apb_penable,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        req,
  output logic        req_write,
  output logic [11:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic        ack,
  input  logic [31:0] rsp_rdata,
  input  logic        rsp_error,
  input  logic        reset_flag,
  output logic        flag_ack
);

  // from the core domain
  logic ack_sync;
  logic flag_sync;

  dsb_sync u_ack_sync (
    .clk (pclk),
    .d   (ack),
    .q   (ack_sync)
  );

  dsb_sync u_flag_sync (
    .clk (pclk),
    .d   (reset_flag),
    .q   (flag_sync)
  );

  // bus inputs
  logic        select_in;
  logic        write_in;
  logic [11:0] address_in;
  logic [31:0] wdata_in;

  always_ff @(posedge pclk) begin
    select_in <= apb_psel;
    write_in <= apb_pwrite;
    address_in <= apb_paddr;
    wdata_in <= apb_pwdata;
  end

  // an access is taken from psel alone, because its setup phase can fall within the reset synchronizer's delay
  // after presetn. the inputs arrive a cycle late, so the two samples after an answer still show the finished
  // access and are masked.
  logic answered;
  logic access_pending;
  logic recovering;
  logic start;
  logic answer;

  assign access_pending = select_in & ~apb_pready & ~answered;
  assign recovering = flag_sync | flag_ack;
  assign start = access_pending & ~recovering & ~req & ~ack_sync;
  assign answer = req & ack_sync;

  always_ff @(posedge pclk) begin
    answered <= apb_pready;
  end

  always_ff @(posedge pclk) begin
    if (!presetn_sync) begin
      req <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
      if (access_pending && recovering) begin
        req <= 1'b0;
        apb_pready <= 1'b1;
        apb_pslverr <= 1'b1;
      end else if (answer) begin
        req <= 1'b0;
        apb_pready <= 1'b1;
        apb_pslverr <= rsp_error;
        apb_prdata <= rsp_rdata;
      end else if (start) begin
        req <= 1'b1;
      end
    end
  end

  // request held while req is high
  always_ff @(posedge pclk) begin
    if (start) begin
      req_write <= write_in;
      req_addr <= address_in;
      req_wdata <= wdata_in;
    end
  end

  // core reset acknowledge
  always_ff @(posedge pclk) begin
    if (!presetn_sync) begin
      flag_ack <= 1'b0;
    end else if (!flag_sync) begin
      flag_ack <= 1'b0;
    end else if (!req && !ack_sync) begin
      flag_ack <= 1'b1;
    end
  end

endmodule
