// Top level of katla-ula: six slices with their west skid buffers, the report collector and the APB block.
module katla_ula (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         pclk,
    input  logic         presetn,

    // Bin streams
    input  logic [5:0]   bin_valid,
    output logic [5:0]   bin_ready,
    input  logic [383:0] bin_data,
    input  logic [95:0]  bin_tag,

    // Results
    output logic         res_tvalid,
    input  logic         res_tready,
    output logic [63:0]  res_tdata,
    output logic         res_tlast,
    output logic         res_tuser,

    // APB4
    input  logic         apb_psel,
    input  logic         apb_penable,
    input  logic         apb_pwrite,
    input  logic [15:0]  apb_paddr,
    input  logic [31:0]  apb_pwdata,
    input  logic [3:0]   apb_pstrb,
    input  logic [2:0]   apb_pprot,
    output logic         apb_pready,
    output logic [31:0]  apb_prdata,
    output logic         apb_pslverr,

    // Scan
    input  logic         scan_en,
    input  logic [27:0]  scan_in,
    output logic [27:0]  scan_out
);

    // RESETS
    logic core_rst_n;
    logic apb_rst_n;

    reset_sync u_sync_core_reset (
        .clk         (clk),
        .async_rst_n (rst_n),
        .rst_n       (core_rst_n)
    );

    reset_sync u_sync_apb_reset (
        .clk         (pclk),
        .async_rst_n (presetn),
        .rst_n       (apb_rst_n)
    );

    // SLICE CONNECTIONS
    logic [5:0]       slice_bin_valid;
    logic [5:0]       slice_bin_ready;
    logic [5:0][63:0] slice_bin_data;
    logic [5:0][15:0] slice_bin_tag;
    logic [5:0]       cfg_valid;
    logic             cfg_write;
    logic             cfg_space;
    logic [7:0]       cfg_addr;
    logic [63:0]      cfg_wdata;
    logic [5:0]       cfg_done;
    logic [5:0]       cfg_error;
    logic [5:0][63:0] cfg_rdata;
    logic [5:0]       ctl_arm;
    logic [15:0]      ctl_job_slot;
    logic [5:0]       ctl_capturing;
    logic [5:0]       ctl_held;
    logic [5:0]       ctl_analyzing;
    logic [5:0]       ctl_pending;
    logic [5:0]       ctl_armed;
    logic [5:0][15:0] ctl_held_slot;
    logic [5:0][15:0] ctl_last_slot;
    logic [5:0][15:0] ctl_job_slot_out;
    logic [5:0][15:0] ctl_drops;
    logic [5:0][15:0] ctl_releases;
    logic [5:0][15:0] ctl_tag_errors;
    logic [5:0][15:0] ctl_missed;
    logic [5:0]       rpt_valid;
    logic [5:0]       rpt_ready;
    logic [5:0][63:0] rpt_data;
    logic [5:0]       rpt_last;

    // WEST SKID BUFFERS
    bin_skid u_skid0 (
        .clk       (clk),
        .scan_en   (scan_en),
        .rst_n     (core_rst_n),
        .in_valid  (bin_valid[0]),
        .in_ready  (bin_ready[0]),
        .in_data   (bin_data[63:0]),
        .in_tag    (bin_tag[15:0]),
        .out_valid (slice_bin_valid[0]),
        .out_ready (slice_bin_ready[0]),
        .out_data  (slice_bin_data[0]),
        .out_tag   (slice_bin_tag[0])
    );

    bin_skid u_skid1 (
        .clk       (clk),
        .scan_en   (scan_en),
        .rst_n     (core_rst_n),
        .in_valid  (bin_valid[1]),
        .in_ready  (bin_ready[1]),
        .in_data   (bin_data[127:64]),
        .in_tag    (bin_tag[31:16]),
        .out_valid (slice_bin_valid[1]),
        .out_ready (slice_bin_ready[1]),
        .out_data  (slice_bin_data[1]),
        .out_tag   (slice_bin_tag[1])
    );

    bin_skid u_skid2 (
        .clk       (clk),
        .scan_en   (scan_en),
        .rst_n     (core_rst_n),
        .in_valid  (bin_valid[2]),
        .in_ready  (bin_ready[2]),
        .in_data   (bin_data[191:128]),
        .in_tag    (bin_tag[47:32]),
        .out_valid (slice_bin_valid[2]),
        .out_ready (slice_bin_ready[2]),
        .out_data  (slice_bin_data[2]),
        .out_tag   (slice_bin_tag[2])
    );

    bin_skid u_skid3 (
        .clk       (clk),
        .scan_en   (scan_en),
        .rst_n     (core_rst_n),
        .in_valid  (bin_valid[3]),
        .in_ready  (bin_ready[3]),
        .in_data   (bin_data[255:192]),
        .in_tag    (bin_tag[63:48]),
        .out_valid (slice_bin_valid[3]),
        .out_ready (slice_bin_ready[3]),
        .out_data  (slice_bin_data[3]),
        .out_tag   (slice_bin_tag[3])
    );

    bin_skid u_skid4 (
        .clk       (clk),
        .scan_en   (scan_en),
        .rst_n     (core_rst_n),
        .in_valid  (bin_valid[4]),
        .in_ready  (bin_ready[4]),
        .in_data   (bin_data[319:256]),
        .in_tag    (bin_tag[79:64]),
        .out_valid (slice_bin_valid[4]),
        .out_ready (slice_bin_ready[4]),
        .out_data  (slice_bin_data[4]),
        .out_tag   (slice_bin_tag[4])
    );

    bin_skid u_skid5 (
        .clk       (clk),
        .scan_en   (scan_en),
        .rst_n     (core_rst_n),
        .in_valid  (bin_valid[5]),
        .in_ready  (bin_ready[5]),
        .in_data   (bin_data[383:320]),
        .in_tag    (bin_tag[95:80]),
        .out_valid (slice_bin_valid[5]),
        .out_ready (slice_bin_ready[5]),
        .out_data  (slice_bin_data[5]),
        .out_tag   (slice_bin_tag[5])
    );

    // SLICES
    ula_slice u_slice0 (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .bin_valid        (slice_bin_valid[0]),
        .bin_data         (slice_bin_data[0]),
        .bin_tag          (slice_bin_tag[0]),
        .bin_ready        (slice_bin_ready[0]),
        .cfg_valid        (cfg_valid[0]),
        .cfg_write        (cfg_write),
        .cfg_space        (cfg_space),
        .cfg_addr         (cfg_addr),
        .cfg_wdata        (cfg_wdata),
        .cfg_done         (cfg_done[0]),
        .cfg_error        (cfg_error[0]),
        .cfg_rdata        (cfg_rdata[0]),
        .ctl_arm          (ctl_arm[0]),
        .ctl_job_slot     (ctl_job_slot),
        .ctl_capturing    (ctl_capturing[0]),
        .ctl_held         (ctl_held[0]),
        .ctl_analyzing    (ctl_analyzing[0]),
        .ctl_pending      (ctl_pending[0]),
        .ctl_armed        (ctl_armed[0]),
        .ctl_held_slot    (ctl_held_slot[0]),
        .ctl_last_slot    (ctl_last_slot[0]),
        .ctl_job_slot_out (ctl_job_slot_out[0]),
        .ctl_drops        (ctl_drops[0]),
        .ctl_releases     (ctl_releases[0]),
        .ctl_tag_errors   (ctl_tag_errors[0]),
        .ctl_missed       (ctl_missed[0]),
        .rpt_valid        (rpt_valid[0]),
        .rpt_ready        (rpt_ready[0]),
        .rpt_data         (rpt_data[0]),
        .rpt_last         (rpt_last[0]),
        .scan_en          (scan_en),
        .scan_in          (scan_in[3:0]),
        .scan_out         (scan_out[3:0])
    );

    ula_slice u_slice1 (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .bin_valid        (slice_bin_valid[1]),
        .bin_data         (slice_bin_data[1]),
        .bin_tag          (slice_bin_tag[1]),
        .bin_ready        (slice_bin_ready[1]),
        .cfg_valid        (cfg_valid[1]),
        .cfg_write        (cfg_write),
        .cfg_space        (cfg_space),
        .cfg_addr         (cfg_addr),
        .cfg_wdata        (cfg_wdata),
        .cfg_done         (cfg_done[1]),
        .cfg_error        (cfg_error[1]),
        .cfg_rdata        (cfg_rdata[1]),
        .ctl_arm          (ctl_arm[1]),
        .ctl_job_slot     (ctl_job_slot),
        .ctl_capturing    (ctl_capturing[1]),
        .ctl_held         (ctl_held[1]),
        .ctl_analyzing    (ctl_analyzing[1]),
        .ctl_pending      (ctl_pending[1]),
        .ctl_armed        (ctl_armed[1]),
        .ctl_held_slot    (ctl_held_slot[1]),
        .ctl_last_slot    (ctl_last_slot[1]),
        .ctl_job_slot_out (ctl_job_slot_out[1]),
        .ctl_drops        (ctl_drops[1]),
        .ctl_releases     (ctl_releases[1]),
        .ctl_tag_errors   (ctl_tag_errors[1]),
        .ctl_missed       (ctl_missed[1]),
        .rpt_valid        (rpt_valid[1]),
        .rpt_ready        (rpt_ready[1]),
        .rpt_data         (rpt_data[1]),
        .rpt_last         (rpt_last[1]),
        .scan_en          (scan_en),
        .scan_in          (scan_in[7:4]),
        .scan_out         (scan_out[7:4])
    );

    ula_slice u_slice2 (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .bin_valid        (slice_bin_valid[2]),
        .bin_data         (slice_bin_data[2]),
        .bin_tag          (slice_bin_tag[2]),
        .bin_ready        (slice_bin_ready[2]),
        .cfg_valid        (cfg_valid[2]),
        .cfg_write        (cfg_write),
        .cfg_space        (cfg_space),
        .cfg_addr         (cfg_addr),
        .cfg_wdata        (cfg_wdata),
        .cfg_done         (cfg_done[2]),
        .cfg_error        (cfg_error[2]),
        .cfg_rdata        (cfg_rdata[2]),
        .ctl_arm          (ctl_arm[2]),
        .ctl_job_slot     (ctl_job_slot),
        .ctl_capturing    (ctl_capturing[2]),
        .ctl_held         (ctl_held[2]),
        .ctl_analyzing    (ctl_analyzing[2]),
        .ctl_pending      (ctl_pending[2]),
        .ctl_armed        (ctl_armed[2]),
        .ctl_held_slot    (ctl_held_slot[2]),
        .ctl_last_slot    (ctl_last_slot[2]),
        .ctl_job_slot_out (ctl_job_slot_out[2]),
        .ctl_drops        (ctl_drops[2]),
        .ctl_releases     (ctl_releases[2]),
        .ctl_tag_errors   (ctl_tag_errors[2]),
        .ctl_missed       (ctl_missed[2]),
        .rpt_valid        (rpt_valid[2]),
        .rpt_ready        (rpt_ready[2]),
        .rpt_data         (rpt_data[2]),
        .rpt_last         (rpt_last[2]),
        .scan_en          (scan_en),
        .scan_in          (scan_in[11:8]),
        .scan_out         (scan_out[11:8])
    );

    ula_slice u_slice3 (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .bin_valid        (slice_bin_valid[3]),
        .bin_data         (slice_bin_data[3]),
        .bin_tag          (slice_bin_tag[3]),
        .bin_ready        (slice_bin_ready[3]),
        .cfg_valid        (cfg_valid[3]),
        .cfg_write        (cfg_write),
        .cfg_space        (cfg_space),
        .cfg_addr         (cfg_addr),
        .cfg_wdata        (cfg_wdata),
        .cfg_done         (cfg_done[3]),
        .cfg_error        (cfg_error[3]),
        .cfg_rdata        (cfg_rdata[3]),
        .ctl_arm          (ctl_arm[3]),
        .ctl_job_slot     (ctl_job_slot),
        .ctl_capturing    (ctl_capturing[3]),
        .ctl_held         (ctl_held[3]),
        .ctl_analyzing    (ctl_analyzing[3]),
        .ctl_pending      (ctl_pending[3]),
        .ctl_armed        (ctl_armed[3]),
        .ctl_held_slot    (ctl_held_slot[3]),
        .ctl_last_slot    (ctl_last_slot[3]),
        .ctl_job_slot_out (ctl_job_slot_out[3]),
        .ctl_drops        (ctl_drops[3]),
        .ctl_releases     (ctl_releases[3]),
        .ctl_tag_errors   (ctl_tag_errors[3]),
        .ctl_missed       (ctl_missed[3]),
        .rpt_valid        (rpt_valid[3]),
        .rpt_ready        (rpt_ready[3]),
        .rpt_data         (rpt_data[3]),
        .rpt_last         (rpt_last[3]),
        .scan_en          (scan_en),
        .scan_in          (scan_in[15:12]),
        .scan_out         (scan_out[15:12])
    );

    ula_slice u_slice4 (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .bin_valid        (slice_bin_valid[4]),
        .bin_data         (slice_bin_data[4]),
        .bin_tag          (slice_bin_tag[4]),
        .bin_ready        (slice_bin_ready[4]),
        .cfg_valid        (cfg_valid[4]),
        .cfg_write        (cfg_write),
        .cfg_space        (cfg_space),
        .cfg_addr         (cfg_addr),
        .cfg_wdata        (cfg_wdata),
        .cfg_done         (cfg_done[4]),
        .cfg_error        (cfg_error[4]),
        .cfg_rdata        (cfg_rdata[4]),
        .ctl_arm          (ctl_arm[4]),
        .ctl_job_slot     (ctl_job_slot),
        .ctl_capturing    (ctl_capturing[4]),
        .ctl_held         (ctl_held[4]),
        .ctl_analyzing    (ctl_analyzing[4]),
        .ctl_pending      (ctl_pending[4]),
        .ctl_armed        (ctl_armed[4]),
        .ctl_held_slot    (ctl_held_slot[4]),
        .ctl_last_slot    (ctl_last_slot[4]),
        .ctl_job_slot_out (ctl_job_slot_out[4]),
        .ctl_drops        (ctl_drops[4]),
        .ctl_releases     (ctl_releases[4]),
        .ctl_tag_errors   (ctl_tag_errors[4]),
        .ctl_missed       (ctl_missed[4]),
        .rpt_valid        (rpt_valid[4]),
        .rpt_ready        (rpt_ready[4]),
        .rpt_data         (rpt_data[4]),
        .rpt_last         (rpt_last[4]),
        .scan_en          (scan_en),
        .scan_in          (scan_in[19:16]),
        .scan_out         (scan_out[19:16])
    );

    ula_slice u_slice5 (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .bin_valid        (slice_bin_valid[5]),
        .bin_data         (slice_bin_data[5]),
        .bin_tag          (slice_bin_tag[5]),
        .bin_ready        (slice_bin_ready[5]),
        .cfg_valid        (cfg_valid[5]),
        .cfg_write        (cfg_write),
        .cfg_space        (cfg_space),
        .cfg_addr         (cfg_addr),
        .cfg_wdata        (cfg_wdata),
        .cfg_done         (cfg_done[5]),
        .cfg_error        (cfg_error[5]),
        .cfg_rdata        (cfg_rdata[5]),
        .ctl_arm          (ctl_arm[5]),
        .ctl_job_slot     (ctl_job_slot),
        .ctl_capturing    (ctl_capturing[5]),
        .ctl_held         (ctl_held[5]),
        .ctl_analyzing    (ctl_analyzing[5]),
        .ctl_pending      (ctl_pending[5]),
        .ctl_armed        (ctl_armed[5]),
        .ctl_held_slot    (ctl_held_slot[5]),
        .ctl_last_slot    (ctl_last_slot[5]),
        .ctl_job_slot_out (ctl_job_slot_out[5]),
        .ctl_drops        (ctl_drops[5]),
        .ctl_releases     (ctl_releases[5]),
        .ctl_tag_errors   (ctl_tag_errors[5]),
        .ctl_missed       (ctl_missed[5]),
        .rpt_valid        (rpt_valid[5]),
        .rpt_ready        (rpt_ready[5]),
        .rpt_data         (rpt_data[5]),
        .rpt_last         (rpt_last[5]),
        .scan_en          (scan_en),
        .scan_in          (scan_in[23:20]),
        .scan_out         (scan_out[23:20])
    );

    // The top's own chains are stitched after placement.
    assign scan_out[27:24] = 4'd0;

    // APB BLOCK
    logic        bridge_start;
    logic        bridge_write;
    logic        bridge_window;
    logic [2:0]  bridge_slice;
    logic        bridge_space;
    logic [7:0]  bridge_index;
    logic [63:0] bridge_wdata;
    logic        bridge_done;
    logic        bridge_error;
    logic [63:0] bridge_rdata;
    logic        core_alive;

    apb_regs u_apb_regs (
        .pclk          (pclk),
        .prst_n        (apb_rst_n),
        .psel          (apb_psel),
        .penable       (apb_penable),
        .pwrite        (apb_pwrite),
        .paddr         (apb_paddr[15:2]),
        .pwdata        (apb_pwdata),
        .pstrb         (apb_pstrb),
        .pready        (apb_pready),
        .prdata        (apb_prdata),
        .pslverr       (apb_pslverr),
        .bridge_start  (bridge_start),
        .bridge_write  (bridge_write),
        .bridge_window (bridge_window),
        .bridge_slice  (bridge_slice),
        .bridge_space  (bridge_space),
        .bridge_index  (bridge_index),
        .bridge_wdata  (bridge_wdata),
        .bridge_done   (bridge_done),
        .bridge_error  (bridge_error),
        .bridge_rdata  (bridge_rdata),
        .core_alive    (core_alive)
    );

    // CLOCK-DOMAIN BRIDGE
    logic        core_request;
    logic        core_write;
    logic        core_window;
    logic [2:0]  core_slice;
    logic        core_space;
    logic [7:0]  core_index;
    logic [63:0] core_wdata;
    logic        core_done;
    logic        core_error;
    logic [63:0] core_rdata;

    apb_bridge u_bridge (
        .pclk           (pclk),
        .prst_n         (apb_rst_n),
        .apb_start      (bridge_start),
        .apb_write      (bridge_write),
        .apb_window     (bridge_window),
        .apb_slice      (bridge_slice),
        .apb_space      (bridge_space),
        .apb_index      (bridge_index),
        .apb_wdata      (bridge_wdata),
        .apb_done       (bridge_done),
        .apb_error      (bridge_error),
        .apb_rdata      (bridge_rdata),
        .apb_core_alive (core_alive),
        .clk            (clk),
        .rst_n          (core_rst_n),
        .core_request   (core_request),
        .core_write     (core_write),
        .core_window    (core_window),
        .core_slice     (core_slice),
        .core_space     (core_space),
        .core_index     (core_index),
        .core_wdata     (core_wdata),
        .core_done      (core_done),
        .core_error     (core_error),
        .core_rdata     (core_rdata)
    );

    // JOB SEQUENCER
    job_sequencer u_sequencer (
        .clk              (clk),
        .scan_en          (scan_en),
        .rst_n            (core_rst_n),
        .request          (core_request),
        .request_write    (core_write),
        .request_window   (core_window),
        .request_slice    (core_slice),
        .request_space    (core_space),
        .request_index    (core_index),
        .request_wdata    (core_wdata),
        .done             (core_done),
        .error            (core_error),
        .rdata            (core_rdata),
        .cfg_valid        (cfg_valid),
        .cfg_write        (cfg_write),
        .cfg_space        (cfg_space),
        .cfg_addr         (cfg_addr),
        .cfg_wdata        (cfg_wdata),
        .cfg_done         (cfg_done),
        .cfg_error        (cfg_error),
        .cfg_rdata        (cfg_rdata),
        .ctl_arm          (ctl_arm),
        .ctl_job_slot     (ctl_job_slot),
        .ctl_capturing    (ctl_capturing),
        .ctl_held         (ctl_held),
        .ctl_analyzing    (ctl_analyzing),
        .ctl_pending      (ctl_pending),
        .ctl_armed        (ctl_armed),
        .ctl_held_slot    (ctl_held_slot),
        .ctl_last_slot    (ctl_last_slot),
        .ctl_job_slot_out (ctl_job_slot_out),
        .ctl_drops        (ctl_drops),
        .ctl_releases     (ctl_releases),
        .ctl_tag_errors   (ctl_tag_errors),
        .ctl_missed       (ctl_missed)
    );

    // REPORT COLLECTOR
    report_collector u_collector (
        .clk        (clk),
        .scan_en    (scan_en),
        .rst_n      (core_rst_n),
        .rpt_valid  (rpt_valid),
        .rpt_ready  (rpt_ready),
        .rpt_data   (rpt_data),
        .rpt_last   (rpt_last),
        .res_tvalid (res_tvalid),
        .res_tready (res_tready),
        .res_tdata  (res_tdata),
        .res_tlast  (res_tlast),
        .res_tuser  (res_tuser)
    );

endmodule
