module dsb #(
  parameter int TRACKER_DEPTH = dsb_pkg::TRACKER_DEPTH_DEFAULT,
  parameter int CLUSTER_CREDITS = dsb_pkg::CLUSTER_CREDITS_DEFAULT,
  parameter int WB_DEPTH = dsb_pkg::WB_DEPTH_DEFAULT,
  parameter int SCAN_CHAINS = dsb_pkg::SCAN_CHAINS_DEFAULT
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    pclk,
  input  logic                    presetn,
  input  logic                    host_snp_valid,
  input  logic [95:0]             host_snp_data,
  output logic                    host_snp_credit,
  output logic                    host_rsp_valid,
  output logic [127:0]            host_rsp_hdr,
  input  logic                    host_rsp_ready,
  output logic                    host_dat_valid,
  output logic [255:0]            host_dat_data,
  output logic                    host_dat_last,
  input  logic                    host_dat_ready,
  output logic                    cl0_req_valid,
  output logic [71:0]             cl0_req_data,
  input  logic                    cl0_req_credit,
  input  logic                    cl0_up_valid,
  input  logic [79:0]             cl0_up_hdr,
  input  logic [127:0]            cl0_up_data,
  output logic                    cl0_up_ready,
  output logic                    cl1_req_valid,
  output logic [71:0]             cl1_req_data,
  input  logic                    cl1_req_credit,
  input  logic                    cl1_up_valid,
  input  logic [79:0]             cl1_up_hdr,
  input  logic [127:0]            cl1_up_data,
  output logic                    cl1_up_ready,
  output logic                    cl2_req_valid,
  output logic [71:0]             cl2_req_data,
  input  logic                    cl2_req_credit,
  input  logic                    cl2_up_valid,
  input  logic [79:0]             cl2_up_hdr,
  input  logic [127:0]            cl2_up_data,
  output logic                    cl2_up_ready,
  output logic                    cl3_req_valid,
  output logic [71:0]             cl3_req_data,
  input  logic                    cl3_req_credit,
  input  logic                    cl3_up_valid,
  input  logic [79:0]             cl3_up_hdr,
  input  logic [127:0]            cl3_up_data,
  output logic                    cl3_up_ready,
  output logic                    cl4_req_valid,
  output logic [71:0]             cl4_req_data,
  input  logic                    cl4_req_credit,
  input  logic                    cl4_up_valid,
  input  logic [79:0]             cl4_up_hdr,
  input  logic [127:0]            cl4_up_data,
  output logic                    cl4_up_ready,
  output logic                    cl5_req_valid,
  output logic [71:0]             cl5_req_data,
  input  logic                    cl5_req_credit,
  input  logic                    cl5_up_valid,
  input  logic [79:0]             cl5_up_hdr,
  input  logic [127:0]            cl5_up_data,
  output logic                    cl5_up_ready,
  output logic                    cl6_req_valid,
  output logic [71:0]             cl6_req_data,
  input  logic                    cl6_req_credit,
  input  logic                    cl6_up_valid,
  input  logic [79:0]             cl6_up_hdr,
  input  logic [127:0]            cl6_up_data,
  output logic                    cl6_up_ready,
  output logic                    cl7_req_valid,
  output logic [71:0]             cl7_req_data,
  input  logic                    cl7_req_credit,
  input  logic                    cl7_up_valid,
  input  logic [79:0]             cl7_up_hdr,
  input  logic [127:0]            cl7_up_data,
  output logic                    cl7_up_ready,
  input  logic                    apb_psel,
  input  logic                    apb_penable,
  input  logic                    apb_pwrite,
  input  logic [11:0]             apb_paddr,
  input  logic [31:0]             apb_pwdata,
  output logic [31:0]             apb_prdata,
  output logic                    apb_pready,
  output logic                    apb_pslverr,
  input  logic                    scan_en,
  // scan chains are stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0]  scan_out
);

  // resets
  logic rst_n_sync;
  logic presetn_sync;

  dsb_sync #(
    .STAGES (3),
    .WIDTH  (1)
  ) u_core_reset_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_n_sync)
  );

  dsb_sync #(
    .STAGES (3),
    .WIDTH  (1)
  ) u_apb_reset_sync (
    .clk (pclk),
    .d   (presetn),
    .q   (presetn_sync)
  );

  // cluster ports as arrays
  logic [7:0]        up_valid;
  logic [7:0][79:0]  up_hdr;
  logic [7:0][127:0] up_data;
  logic [7:0]        up_ready;
  logic [7:0]        request_valid;
  logic [7:0][71:0]  request_data;
  logic [7:0]        request_credit;
  assign up_valid[0] = cl0_up_valid;
  assign up_hdr[0] = cl0_up_hdr;
  assign up_data[0] = cl0_up_data;
  assign cl0_up_ready = up_ready[0];
  assign cl0_req_valid = request_valid[0];
  assign cl0_req_data = request_data[0];
  assign request_credit[0] = cl0_req_credit;
  assign up_valid[1] = cl1_up_valid;
  assign up_hdr[1] = cl1_up_hdr;
  assign up_data[1] = cl1_up_data;
  assign cl1_up_ready = up_ready[1];
  assign cl1_req_valid = request_valid[1];
  assign cl1_req_data = request_data[1];
  assign request_credit[1] = cl1_req_credit;
  assign up_valid[2] = cl2_up_valid;
  assign up_hdr[2] = cl2_up_hdr;
  assign up_data[2] = cl2_up_data;
  assign cl2_up_ready = up_ready[2];
  assign cl2_req_valid = request_valid[2];
  assign cl2_req_data = request_data[2];
  assign request_credit[2] = cl2_req_credit;
  assign up_valid[3] = cl3_up_valid;
  assign up_hdr[3] = cl3_up_hdr;
  assign up_data[3] = cl3_up_data;
  assign cl3_up_ready = up_ready[3];
  assign cl3_req_valid = request_valid[3];
  assign cl3_req_data = request_data[3];
  assign request_credit[3] = cl3_req_credit;
  assign up_valid[4] = cl4_up_valid;
  assign up_hdr[4] = cl4_up_hdr;
  assign up_data[4] = cl4_up_data;
  assign cl4_up_ready = up_ready[4];
  assign cl4_req_valid = request_valid[4];
  assign cl4_req_data = request_data[4];
  assign request_credit[4] = cl4_req_credit;
  assign up_valid[5] = cl5_up_valid;
  assign up_hdr[5] = cl5_up_hdr;
  assign up_data[5] = cl5_up_data;
  assign cl5_up_ready = up_ready[5];
  assign cl5_req_valid = request_valid[5];
  assign cl5_req_data = request_data[5];
  assign request_credit[5] = cl5_req_credit;
  assign up_valid[6] = cl6_up_valid;
  assign up_hdr[6] = cl6_up_hdr;
  assign up_data[6] = cl6_up_data;
  assign cl6_up_ready = up_ready[6];
  assign cl6_req_valid = request_valid[6];
  assign cl6_req_data = request_data[6];
  assign request_credit[6] = cl6_req_credit;
  assign up_valid[7] = cl7_up_valid;
  assign up_hdr[7] = cl7_up_hdr;
  assign up_data[7] = cl7_up_data;
  assign cl7_up_ready = up_ready[7];
  assign cl7_req_valid = request_valid[7];
  assign cl7_req_data = request_data[7];
  assign request_credit[7] = cl7_req_credit;
  assign scan_out = '0;

  // host snoop capture
  logic        snoop_valid;
  logic [1:0]  snoop_opcode;
  logic [11:0] snoop_tag;
  logic [45:0] snoop_line;
  logic [45:0] next_snoop_line;
  logic [1:0]  snoop_error;
  logic        tracker_freed;

  dsb_host_in #(
    .TRACKER_DEPTH (TRACKER_DEPTH)
  ) u_host_in (
    .clk             (clk),
    .rst_n_sync      (rst_n_sync),
    .host_snp_valid  (host_snp_valid),
    .host_snp_data   (host_snp_data),
    .host_snp_credit (host_snp_credit),
    .tracker_freed   (tracker_freed),
    .next_snoop_line (next_snoop_line),
    .snoop_valid     (snoop_valid),
    .snoop_opcode    (snoop_opcode),
    .snoop_tag       (snoop_tag),
    .snoop_line      (snoop_line),
    .snoop_error     (snoop_error)
  );

  // cluster ingress
  logic [7:0]                      admit_request;
  logic [7:0][45:0]                admit_request_line;
  logic [7:0]                      admit_grant;
  logic                            dest_valid;
  logic [2:0]                      dest_cluster;
  logic                            dest_tracker;
  logic [5:0]                      dest_index;
  logic [7:0][TRACKER_DEPTH-1:0]   tracker_open;
  logic [7:0][TRACKER_DEPTH-1:0]   tracker_taken;
  logic [7:0]                      write_request;
  logic [7:0]                      write_buffer;
  logic [7:0][1:0]                 write_beat;
  logic [7:0][5:0]                 write_line_index;
  logic [7:0][127:0]               write_data;
  logic [7:0][15:0]                write_enables;
  logic [7:0]                      write_last;
  logic [7:0][47:0]                write_mask;
  logic [7:0]                      write_commit;
  logic [7:0]                      write_grant;
  logic [7:0]                      reply_valid;
  logic [7:0][5:0]                 reply_index;
  logic [7:0]                      reply_data;
  logic [7:0]                      second_valid;
  logic [7:0][5:0]                 second_index;
  logic [7:0]                      done_valid;
  logic [7:0]                      done_buffer;
  logic [7:0][5:0]                 done_index;
  logic [7:0][1:0]                 reply_count;
  logic [7:0][3:0]                 cluster_error;
  logic [7:0]                      cluster_enable;

  for (genvar c = 0; c < 8; c++) begin : g_cluster
    dsb_cluster_in #(
      .CLUSTER       (3'(c)),
      .TRACKER_DEPTH (TRACKER_DEPTH)
    ) u_cluster_in (
      .clk           (clk),
      .rst_n_sync    (rst_n_sync),
      .up_valid      (up_valid[c]),
      .up_hdr        (up_hdr[c]),
      .up_data       (up_data[c]),
      .up_ready      (up_ready[c]),
      .admit_request (admit_request[c]),
      .admit_line    (admit_request_line[c]),
      .admit_grant   (admit_grant[c]),
      .dest_valid    (dest_valid),
      .dest_cluster  (dest_cluster),
      .dest_tracker  (dest_tracker),
      .dest_index    (dest_index),
      .tracker_open  (tracker_open[c]),
      .tracker_taken (tracker_taken[c]),
      .enabled       (cluster_enable[c]),
      .write_request (write_request[c]),
      .write_buffer  (write_buffer[c]),
      .write_beat    (write_beat[c]),
      .write_line_index (write_line_index[c]),
      .write_data    (write_data[c]),
      .write_enables (write_enables[c]),
      .write_last    (write_last[c]),
      .write_mask    (write_mask[c]),
      .write_commit  (write_commit[c]),
      .write_grant   (write_grant[c]),
      .reply_valid   (reply_valid[c]),
      .reply_index   (reply_index[c]),
      .reply_data    (reply_data[c]),
      .second_valid  (second_valid[c]),
      .second_index  (second_index[c]),
      .done_valid    (done_valid[c]),
      .done_buffer   (done_buffer[c]),
      .done_index    (done_index[c]),
      .reply_count   (reply_count[c]),
      .error_flags   (cluster_error[c])
    );
  end

  // writeback admission
  logic        wb_space;
  logic        admitted_valid;
  logic [2:0]  admitted_cluster;
  logic [45:0] admitted_line;
  logic [45:0] wb_line;
  logic [3:0]  cluster_error_pulse;

  dsb_wb_admit u_wb_admit (
    .clk              (clk),
    .rst_n_sync       (rst_n_sync),
    .admit_request    (admit_request),
    .admit_line       (admit_request_line),
    .wb_space         (wb_space),
    .admit_grant      (admit_grant),
    .admitted_valid   (admitted_valid),
    .admitted_cluster (admitted_cluster),
    .admitted_line    (admitted_line),
    .cluster_error    (cluster_error),
    .error_pulse      (cluster_error_pulse)
  );

  // lookup and allocate
  logic [TRACKER_DEPTH-1:0]        tracker_valid;
  logic [TRACKER_DEPTH-1:0]        tracker_tail;
  logic [TRACKER_DEPTH-1:0]        tracker_ready;
  logic [TRACKER_DEPTH-1:0]        tracker_link_pending;
  logic [TRACKER_DEPTH-1:0]        tracker_pred_head;
  logic [TRACKER_DEPTH-1:0]        tracker_head_next;
  logic [TRACKER_DEPTH-1:0]        tracker_with_data;
  logic [TRACKER_DEPTH-1:0][1:0]   tracker_opcode;
  logic [TRACKER_DEPTH-1:0][11:0]  tracker_tag;
  logic [TRACKER_DEPTH-1:0][45:0]  tracker_line;
  logic [TRACKER_DEPTH-1:0][7:0]   tracker_expected;
  logic [WB_DEPTH-1:0]             entry_valid;
  logic [WB_DEPTH-1:0]             entry_tail;
  logic [WB_DEPTH-1:0]             entry_ready;
  logic [WB_DEPTH-1:0][45:0]       entry_line;
  logic [TRACKER_DEPTH-1:0]        tracker_alloc;
  logic                            alloc_link_pending;
  logic [5:0]                      alloc_link_index;
  logic                            alloc_pred_head;
  logic                            alloc_wb_pending;
  logic [5:0]                      alloc_wb_index;
  logic                            alloc_merge;
  logic [TRACKER_DEPTH-1:0]        tracker_tail_clear;
  logic [TRACKER_DEPTH-1:0]        tracker_merge;
  logic [WB_DEPTH-1:0]             entry_candidate;
  logic [WB_DEPTH-1:0]             entry_alloc;
  logic                            entry_link_pending;
  logic [5:0]                      entry_link_index;
  logic                            entry_wb_pending;
  logic [5:0]                      entry_wb_index;
  logic [WB_DEPTH-1:0]             entry_tail_clear;
  logic [WB_DEPTH-1:0]             entry_coalesce;
  logic                            push_valid;
  logic [5:0]                      push_index;
  logic                            merged;

  dsb_lookup #(
    .TRACKER_DEPTH (TRACKER_DEPTH),
    .WB_DEPTH      (WB_DEPTH)
  ) u_lookup (
    .clk                  (clk),
    .rst_n_sync           (rst_n_sync),
    .next_snoop_line      (next_snoop_line),
    .snoop_valid          (snoop_valid),
    .snoop_line           (snoop_line),
    .admit_valid          (admitted_valid),
    .admit_cluster        (admitted_cluster),
    .admit_line           (admitted_line),
    .tracker_valid        (tracker_valid),
    .tracker_line         (tracker_line),
    .tracker_tail         (tracker_tail),
    .tracker_ready        (tracker_ready),
    .tracker_link_pending (tracker_link_pending),
    .tracker_pred_head    (tracker_pred_head),
    .tracker_head_next    (tracker_head_next),
    .entry_valid          (entry_valid),
    .entry_line           (entry_line),
    .entry_tail           (entry_tail),
    .entry_ready          (entry_ready),
    .wb_line              (wb_line),
    .tracker_alloc        (tracker_alloc),
    .alloc_link_pending   (alloc_link_pending),
    .alloc_link_index     (alloc_link_index),
    .alloc_pred_head      (alloc_pred_head),
    .alloc_wb_pending     (alloc_wb_pending),
    .alloc_wb_index       (alloc_wb_index),
    .alloc_merge          (alloc_merge),
    .tracker_tail_clear   (tracker_tail_clear),
    .tracker_merge        (tracker_merge),
    .entry_candidate      (entry_candidate),
    .entry_alloc          (entry_alloc),
    .entry_link_pending   (entry_link_pending),
    .entry_link_index     (entry_link_index),
    .entry_wb_pending     (entry_wb_pending),
    .entry_wb_index       (entry_wb_index),
    .entry_tail_clear     (entry_tail_clear),
    .entry_coalesce       (entry_coalesce),
    .push_valid           (push_valid),
    .push_index           (push_index),
    .dest_valid           (dest_valid),
    .dest_cluster         (dest_cluster),
    .dest_tracker         (dest_tracker),
    .dest_index           (dest_index),
    .merged               (merged)
  );

  // snoop trackers
  logic [7:0] cluster_alloc_mask;
  logic       sent_valid;
  logic [5:0] sent_index;
  logic       release_valid;
  logic [5:0] release_index;
  logic       free_valid;
  logic       free_wb;
  logic [5:0] free_index;
  logic       freed_valid;
  logic       freed_wb;
  logic [5:0] freed_index;

  dsb_tracker #(
    .TRACKER_DEPTH (TRACKER_DEPTH)
  ) u_tracker (
    .clk                (clk),
    .rst_n_sync         (rst_n_sync),
    .scan_en            (scan_en),
    .alloc              (tracker_alloc),
    .alloc_opcode       (snoop_opcode),
    .alloc_tag          (snoop_tag),
    .alloc_line         (snoop_line),
    .alloc_expected     (cluster_alloc_mask),
    .alloc_link_pending (alloc_link_pending),
    .alloc_link_index   (alloc_link_index),
    .alloc_pred_head    (alloc_pred_head),
    .alloc_wb_pending   (alloc_wb_pending),
    .alloc_wb_index     (alloc_wb_index),
    .alloc_merge        (alloc_merge),
    .tail_clear         (tracker_tail_clear),
    .merge              (tracker_merge),
    .reply_valid        (reply_valid),
    .reply_index        (reply_index),
    .reply_data         (reply_data),
    .second_valid       (second_valid),
    .second_index       (second_index),
    .done_valid         (done_valid),
    .done_buffer        (done_buffer),
    .done_index         (done_index),
    .cluster_enable     (cluster_enable),
    .sent_valid         (sent_valid),
    .sent_index         (sent_index),
    .free_valid         (free_valid),
    .free_wb            (free_wb),
    .free_index         (free_index),
    .freed_valid        (freed_valid),
    .freed_wb           (freed_wb),
    .freed_index        (freed_index),
    .release_valid      (release_valid),
    .release_index      (release_index),
    .valid              (tracker_valid),
    .tail               (tracker_tail),
    .ready              (tracker_ready),
    .link_pending       (tracker_link_pending),
    .pred_head          (tracker_pred_head),
    .head_next          (tracker_head_next),
    .with_data          (tracker_with_data),
    .opcode             (tracker_opcode),
    .tag                (tracker_tag),
    .line               (tracker_line),
    .expected           (tracker_expected),
    .open               (tracker_open),
    .taken              (tracker_taken)
  );

  // writeback table
  dsb_wb_table #(
    .WB_DEPTH (WB_DEPTH)
  ) u_wb_table (
    .clk                (clk),
    .rst_n_sync         (rst_n_sync),
    .scan_en            (scan_en),
    .candidate          (entry_candidate),
    .alloc              (entry_alloc),
    .alloc_line         (wb_line),
    .alloc_link_pending (entry_link_pending),
    .alloc_link_index   (entry_link_index),
    .alloc_wb_pending   (entry_wb_pending),
    .alloc_wb_index     (entry_wb_index),
    .tail_clear         (entry_tail_clear),
    .coalesce           (entry_coalesce),
    .done_valid         (done_valid),
    .done_buffer        (done_buffer),
    .done_index         (done_index),
    .free_valid         (free_valid),
    .free_wb            (free_wb),
    .free_index         (free_index),
    .freed_valid        (freed_valid),
    .freed_wb           (freed_wb),
    .freed_index        (freed_index),
    .valid              (entry_valid),
    .tail               (entry_tail),
    .ready              (entry_ready),
    .line               (entry_line),
    .space              (wb_space)
  );

  // broadcast to the clusters
  dsb_bcast #(
    .TRACKER_DEPTH   (TRACKER_DEPTH),
    .CLUSTER_CREDITS (CLUSTER_CREDITS)
  ) u_bcast (
    .clk              (clk),
    .rst_n_sync       (rst_n_sync),
    .push_valid       (push_valid),
    .push_index       (push_index),
    .release_valid    (release_valid),
    .release_index    (release_index),
    .tracker_opcode   (tracker_opcode),
    .tracker_line     (tracker_line),
    .tracker_expected (tracker_expected),
    .cluster_enable   (cluster_enable),
    .request_credit   (request_credit),
    .request_valid    (request_valid),
    .request_data     (request_data),
    .sent_valid       (sent_valid),
    .sent_index       (sent_index)
  );

  // buffer writes
  logic [TRACKER_DEPTH-1:0]  tracker_mask_clear;
  logic [WB_DEPTH-1:0]       entry_mask_clear;
  logic [1:0][3:0]           pair_write;
  logic [1:0][3:0][5:0]      pair_index;
  logic [1:0][3:0][127:0]    pair_data;
  logic [1:0][3:0][15:0]     pair_enables;
  logic [1:0]                mask_write;
  logic [1:0][5:0]           mask_index;
  logic [1:0][63:0]          mask_data;
  logic [1:0][63:0]          mask_enables;

  dsb_buf_write #(
    .TRACKER_DEPTH (TRACKER_DEPTH),
    .WB_DEPTH      (WB_DEPTH)
  ) u_buf_write (
    .clk                (clk),
    .rst_n_sync         (rst_n_sync),
    .scan_en            (scan_en),
    .write_request      (write_request),
    .write_buffer       (write_buffer),
    .write_beat         (write_beat),
    .write_line_index   (write_line_index),
    .write_data         (write_data),
    .write_enables      (write_enables),
    .write_last         (write_last),
    .write_mask         (write_mask),
    .write_commit       (write_commit),
    .write_grant        (write_grant),
    .tracker_alloc      (tracker_alloc),
    .entry_alloc        (entry_alloc),
    .tracker_mask_clear (tracker_mask_clear),
    .entry_mask_clear   (entry_mask_clear),
    .pair_write         (pair_write),
    .pair_index         (pair_index),
    .pair_data          (pair_data),
    .pair_enables       (pair_enables),
    .mask_write         (mask_write),
    .mask_index         (mask_index),
    .mask_data          (mask_data),
    .mask_enables       (mask_enables)
  );

  // snoop-data and writeback buffers
  logic [1:0]        read_enable;
  logic [5:0]        read_index;
  logic [7:0][63:0]  snoop_read_data;
  logic [63:0]       snoop_read_mask;
  logic [7:0][63:0]  wb_read_data;
  logic [63:0]       wb_read_mask;

  dsb_buffer u_snoop_buffer (
    .clk          (clk),
    .pair_write   (pair_write[0]),
    .pair_index   (pair_index[0]),
    .pair_data    (pair_data[0]),
    .pair_enables (pair_enables[0]),
    .mask_write   (mask_write[0]),
    .mask_index   (mask_index[0]),
    .mask_data    (mask_data[0]),
    .mask_enables (mask_enables[0]),
    .read_enable  (read_enable[0]),
    .read_index   (read_index),
    .read_data    (snoop_read_data),
    .read_mask    (snoop_read_mask)
  );

  dsb_buffer u_wb_buffer (
    .clk          (clk),
    .pair_write   (pair_write[1]),
    .pair_index   (pair_index[1]),
    .pair_data    (pair_data[1]),
    .pair_enables (pair_enables[1]),
    .mask_write   (mask_write[1]),
    .mask_index   (mask_index[1]),
    .mask_data    (mask_data[1]),
    .mask_enables (mask_enables[1]),
    .read_enable  (read_enable[1]),
    .read_index   (read_index),
    .read_data    (wb_read_data),
    .read_mask    (wb_read_mask)
  );

  // response scheduler
  logic         header_room;
  logic         data_room;
  logic         header_push;
  logic [123:0] header_payload;
  logic         data_push;
  logic [256:0] data_payload;
  logic         rsp_sent;
  logic         hwb_sent;

  dsb_rsp_sched #(
    .TRACKER_DEPTH (TRACKER_DEPTH),
    .WB_DEPTH      (WB_DEPTH)
  ) u_rsp_sched (
    .clk                (clk),
    .rst_n_sync         (rst_n_sync),
    .tracker_ready      (tracker_ready),
    .tracker_with_data  (tracker_with_data),
    .tracker_tag        (tracker_tag),
    .tracker_line       (tracker_line),
    .tracker_mask_clear (tracker_mask_clear),
    .entry_ready        (entry_ready),
    .entry_line         (entry_line),
    .entry_mask_clear   (entry_mask_clear),
    .read_enable        (read_enable),
    .read_index         (read_index),
    .snoop_read_data    (snoop_read_data),
    .snoop_read_mask    (snoop_read_mask),
    .wb_read_data       (wb_read_data),
    .wb_read_mask       (wb_read_mask),
    .header_room        (header_room),
    .data_room          (data_room),
    .header_push        (header_push),
    .header_payload     (header_payload),
    .data_push          (data_push),
    .data_payload       (data_payload),
    .free_valid         (free_valid),
    .free_wb            (free_wb),
    .free_index         (free_index),
    .freed_valid        (freed_valid),
    .freed_wb           (freed_wb),
    .freed_index        (freed_index),
    .tracker_freed      (tracker_freed),
    .rsp_sent           (rsp_sent),
    .hwb_sent           (hwb_sent)
  );

  // host response output
  dsb_host_out u_host_out (
    .clk            (clk),
    .rst_n_sync     (rst_n_sync),
    .header_push    (header_push),
    .header_payload (header_payload),
    .header_room    (header_room),
    .data_push      (data_push),
    .data_payload   (data_payload),
    .data_room      (data_room),
    .host_rsp_valid (host_rsp_valid),
    .host_rsp_hdr   (host_rsp_hdr),
    .host_rsp_ready (host_rsp_ready),
    .host_dat_valid (host_dat_valid),
    .host_dat_data  (host_dat_data),
    .host_dat_last  (host_dat_last),
    .host_dat_ready (host_dat_ready)
  );

  // APB and registers
  logic        apb_request;
  logic        apb_request_write;
  logic [11:0] apb_request_addr;
  logic [31:0] apb_request_wdata;
  logic        apb_ack;
  logic [31:0] apb_response_rdata;
  logic        apb_response_error;
  logic        core_reset_flag;
  logic        core_reset_flag_ack;

  dsb_apb u_apb (
    .pclk         (pclk),
    .presetn_sync (presetn_sync),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .req          (apb_request),
    .req_write    (apb_request_write),
    .req_addr     (apb_request_addr),
    .req_wdata    (apb_request_wdata),
    .ack          (apb_ack),
    .rsp_rdata    (apb_response_rdata),
    .rsp_error    (apb_response_error),
    .reset_flag   (core_reset_flag),
    .flag_ack     (core_reset_flag_ack)
  );

  dsb_regs #(
    .TRACKER_DEPTH   (TRACKER_DEPTH),
    .CLUSTER_CREDITS (CLUSTER_CREDITS)
  ) u_regs (
    .clk                (clk),
    .rst_n_sync         (rst_n_sync),
    .req                (apb_request),
    .req_write          (apb_request_write),
    .req_addr           (apb_request_addr),
    .req_wdata          (apb_request_wdata),
    .ack                (apb_ack),
    .rsp_rdata          (apb_response_rdata),
    .rsp_error          (apb_response_error),
    .reset_flag         (core_reset_flag),
    .flag_ack           (core_reset_flag_ack),
    .cluster_enable     (cluster_enable),
    .cluster_alloc_mask (cluster_alloc_mask),
    .request_sent       (request_valid),
    .reply_seen         (reply_count),
    .snoop_accepted     (snoop_valid),
    .wb_admitted        (admitted_valid),
    .rsp_sent           (rsp_sent),
    .hwb_sent           (hwb_sent),
    .merged             (merged),
    .error_pulse        ({cluster_error_pulse, snoop_error})
  );

endmodule
