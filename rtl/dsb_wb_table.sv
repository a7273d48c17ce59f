module dsb_wb_table #(
  parameter int WB_DEPTH = dsb_pkg::WB_DEPTH_DEFAULT
) (
  input  logic                      clk,
  input  logic                      rst_n_sync,
  input  logic                      scan_en,
  input  logic [WB_DEPTH-1:0]       candidate,
  input  logic [WB_DEPTH-1:0]       alloc,
  input  logic [45:0]               alloc_line,
  input  logic                      alloc_link_pending,
  input  logic [5:0]                alloc_link_index,
  input  logic                      alloc_wb_pending,
  input  logic [5:0]                alloc_wb_index,
  input  logic [WB_DEPTH-1:0]       tail_clear,
  input  logic [WB_DEPTH-1:0]       coalesce,
  input  logic [7:0]                done_valid,
  input  logic [7:0]                done_buffer,
  input  logic [7:0][5:0]           done_index,
  input  logic                      free_valid,
  input  logic                      free_wb,
  input  logic [5:0]                free_index,
  input  logic                      freed_valid,
  input  logic                      freed_wb,
  input  logic [5:0]                freed_index,
  output logic [WB_DEPTH-1:0]       valid,
  output logic [WB_DEPTH-1:0]       tail,
  output logic [WB_DEPTH-1:0]       ready,
  output logic [WB_DEPTH-1:0][45:0] line,
  output logic                      space
);

  logic [WB_DEPTH-1:0][3:0] pending;
  logic [WB_DEPTH-1:0]      link_pending;
  logic [WB_DEPTH-1:0]      wb_pending;
  logic [WB_DEPTH-1:0][5:0] link_index;
  logic [WB_DEPTH-1:0][5:0] wb_index;
  logic [6:0]               occupancy;

  // events on each entry
  logic [WB_DEPTH-1:0]      done_hit;
  logic [WB_DEPTH-1:0]      free_hit;
  logic [WB_DEPTH-1:0]      link_pending_next;
  logic [WB_DEPTH-1:0]      wb_pending_next;
  logic [WB_DEPTH-1:0][3:0] pending_base;
  logic [WB_DEPTH-1:0][3:0] pending_next;
  logic [WB_DEPTH-1:0]      complete;

  always_comb begin
    for (int w = 0; w < WB_DEPTH; w++) begin
      done_hit[w] = 1'b0;
      for (int c = 0; c < 8; c++) begin
        done_hit[w] = done_hit[w] || (done_valid[c] && (done_buffer[c] == dsb_pkg::BUFFER_WB) && (done_index[c] == 6'(w)));
      end
      free_hit[w] = free_valid && free_wb && (free_index == 6'(w));
      link_pending_next[w] = link_pending[w] && !(freed_valid && !freed_wb && (link_index[w] == freed_index));
      wb_pending_next[w] = wb_pending[w] && !(freed_valid && freed_wb && (wb_index[w] == freed_index));
      pending_base[w] = pending[w] - 4'(done_hit[w]);
      pending_next[w] = coalesce[w] ? (pending_base[w] + 4'd1) : pending_base[w];
      complete[w] = !link_pending_next[w] && !wb_pending_next[w] && (pending_base[w] == 4'd0) && !coalesce[w];
    end
  end

  // a coalesce keeps pending above zero, so an entry never turns ready in the cycle it takes one
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      valid <= '0;
      tail <= '0;
      ready <= '0;
      pending <= '0;
      link_pending <= '0;
      wb_pending <= '0;
    end else begin
      for (int w = 0; w < WB_DEPTH; w++) begin
        if (alloc[w]) begin
          valid[w] <= 1'b1;
          tail[w] <= 1'b1;
          ready[w] <= 1'b0;
          pending[w] <= 4'd1;
          link_pending[w] <= alloc_link_pending;
          wb_pending[w] <= alloc_wb_pending;
        end else begin
          valid[w] <= valid[w] && !free_hit[w];
          tail[w] <= tail[w] && !free_hit[w] && !tail_clear[w];
          ready[w] <= valid[w] && !free_hit[w] && (ready[w] || complete[w]);
          pending[w] <= pending_next[w];
          link_pending[w] <= link_pending_next[w];
          wb_pending[w] <= wb_pending_next[w];
        end
      end
    end
  end

  // admission runs two writebacks ahead of the allocation, so it needs three free entries
  // both outcomes of the allocation are prepared, since the allocation is decided late
  logic [6:0] occupancy_kept;
  logic [6:0] occupancy_grown;
  logic       allocating;

  assign occupancy_kept = occupancy - 7'(free_valid && free_wb);
  assign occupancy_grown = occupancy_kept + 7'd1;
  assign allocating = alloc != '0;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      occupancy <= 7'd0;
      space <= 1'b0;
    end else begin
      occupancy <= allocating ? occupancy_grown : occupancy_kept;
      space <= allocating ? (occupancy_grown <= 7'(WB_DEPTH - 3)) : (occupancy_kept <= 7'(WB_DEPTH - 3));
    end
  end

  // entry payload, written only at allocation
  for (genvar w = 0; w < WB_DEPTH; w++) begin : g_entry
    logic        entry_clk;
    logic        entry_enable;
    logic [45:0] entry_line;
    logic [5:0]  entry_link_index;
    logic [5:0]  entry_wb_index;

    assign entry_enable = candidate[w] || !rst_n_sync;

    dsb_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_line <= alloc_line;
      entry_link_index <= alloc_link_index;
      entry_wb_index <= alloc_wb_index;
    end

    assign line[w] = entry_line;
    assign link_index[w] = entry_link_index;
    assign wb_index[w] = entry_wb_index;
  end

endmodule
