module dsb_buffer (
  input  logic                  clk,
  input  logic [3:0]            pair_write,
  input  logic [3:0][5:0]       pair_index,
  input  logic [3:0][127:0]     pair_data,
  input  logic [3:0][15:0]      pair_enables,
  input  logic                  mask_write,
  input  logic [5:0]            mask_index,
  input  logic [63:0]           mask_data,
  input  logic [63:0]           mask_enables,
  input  logic                  read_enable,
  input  logic [5:0]            read_index,
  output logic [7:0][63:0]      read_data,
  output logic [63:0]           read_mask
);

  // data macro m holds bytes 8m to 8m+7 of each line, the half m%2 of beat m/2
  for (genvar m = 0; m < 8; m++) begin : g_data
    logic [63:0] bit_enables;

    for (genvar i = 0; i < 8; i++) begin : g_byte
      assign bit_enables[8*i +: 8] = {8{pair_enables[m/2][8*(m%2) + i]}};
    end

    dsb_ram_64x64 u_ram (
      .clk     (clk),
      .wr_en   (pair_write[m/2]),
      .wr_addr (pair_index[m/2]),
      .wr_data (pair_data[m/2][64*(m%2) +: 64]),
      .wr_mask (bit_enables),
      .rd_en   (read_enable),
      .rd_addr (read_index),
      .rd_data (read_data[m])
    );
  end

  // byte-valid masks
  dsb_ram_64x64 u_mask_ram (
    .clk     (clk),
    .wr_en   (mask_write),
    .wr_addr (mask_index),
    .wr_data (mask_data),
    .wr_mask (mask_enables),
    .rd_en   (read_enable),
    .rd_addr (read_index),
    .rd_data (read_mask)
  );

endmodule
