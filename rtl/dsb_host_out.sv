module dsb_host_out (
  input  logic         clk,
  input  logic         rst_n_sync,
  input  logic         header_push,
  input  logic [dsb_pkg::RESPONSE_USED-1:0] header_payload,
  output logic         header_room,
  input  logic         data_push,
  input  logic [256:0] data_payload,
  output logic         data_room,
  output logic         host_rsp_valid,
  output logic [127:0] host_rsp_hdr,
  input  logic         host_rsp_ready,
  output logic         host_dat_valid,
  output logic [255:0] host_dat_data,
  output logic         host_dat_last,
  input  logic         host_dat_ready
);

  // the host readies act on the same edge as the transfer, so they drive the hold enables
  // of the output registers and skid entries directly, with no capture flop

  // header channel
  logic [dsb_pkg::RESPONSE_USED-1:0] header_out;
  logic [dsb_pkg::RESPONSE_USED-1:0] header_skid [2];
  logic [1:0]   header_count;
  logic         header_advance;
  logic         header_load;

  assign header_advance = !host_rsp_valid || host_rsp_ready;
  assign header_load = header_advance && ((header_count != 2'd0) || header_push);
  assign header_room = !(host_rsp_valid && (header_count == 2'd2));

  always_ff @(posedge clk) begin
    if (header_load) begin
      header_out <= (header_count != 2'd0) ? header_skid[0] : header_payload;
    end
    if (header_advance) begin
      if (header_count == 2'd2) begin
        header_skid[0] <= header_skid[1];
        if (header_push) begin
          header_skid[1] <= header_payload;
        end
      end else if ((header_count == 2'd1) && header_push) begin
        header_skid[0] <= header_payload;
      end
    end else if (header_push) begin
      if (header_count == 2'd0) begin
        header_skid[0] <= header_payload;
      end else begin
        header_skid[1] <= header_payload;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      host_rsp_valid <= 1'b0;
      header_count <= 2'd0;
    end else begin
      if (header_advance) begin
        host_rsp_valid <= (header_count != 2'd0) || header_push;
        header_count <= header_count - 2'(header_count != 2'd0) + 2'(header_push && (header_count != 2'd0));
      end else begin
        header_count <= header_count + 2'(header_push);
      end
    end
  end

  assign host_rsp_hdr = 128'(header_out);

  // data channel
  logic [256:0] data_out;
  logic [256:0] data_skid [2];
  logic [1:0]   data_count;
  logic         data_advance;
  logic         data_load;

  assign data_advance = !host_dat_valid || host_dat_ready;
  assign data_load = data_advance && ((data_count != 2'd0) || data_push);
  assign data_room = !(host_dat_valid && (data_count == 2'd2));

  always_ff @(posedge clk) begin
    if (data_load) begin
      data_out <= (data_count != 2'd0) ? data_skid[0] : data_payload;
    end
    if (data_advance) begin
      if (data_count == 2'd2) begin
        data_skid[0] <= data_skid[1];
        if (data_push) begin
          data_skid[1] <= data_payload;
        end
      end else if ((data_count == 2'd1) && data_push) begin
        data_skid[0] <= data_payload;
      end
    end else if (data_push) begin
      if (data_count == 2'd0) begin
        data_skid[0] <= data_payload;
      end else begin
        data_skid[1] <= data_payload;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      host_dat_valid <= 1'b0;
      data_count <= 2'd0;
    end else begin
      if (data_advance) begin
        host_dat_valid <= (data_count != 2'd0) || data_push;
        data_count <= data_count - 2'(data_count != 2'd0) + 2'(data_push && (data_count != 2'd0));
      end else begin
        data_count <= data_count + 2'(data_push);
      end
    end
  end

  assign host_dat_data = data_out[255:0];
  assign host_dat_last = data_out[256];

endmodule
