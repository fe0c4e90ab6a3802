// Torbernite-HCM top

module hcm (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        hit_valid,
    output wire        hit_ready,
    input  wire [39:0] hit_data,
    output wire        point_valid,
    input  wire        point_ready,
    output wire [63:0] point_data,
    input  wire        pclk,
    input  wire        presetn,
    input  wire [11:0] apb_addr,
    input  wire        apb_sel,
    input  wire        apb_enable,
    input  wire        apb_write,
    input  wire [31:0] apb_wdata,
    output wire [31:0] apb_rdata,
    output wire        apb_ready,
    output wire        apb_slverr,
    input  wire        scan_en,
    input  wire        scan_mode,
    // verilator lint_off UNUSEDSIGNAL
    input  wire [7:0]  scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output wire [7:0]  scan_out
);

    // Reset synchronizers. The assertions also sample the core reset on the clock.
    // verilator lint_off SYNCASYNCNET
    wire core_rst_n;
    wire check_rst_n;
    // verilator lint_on SYNCASYNCNET
    wire apb_rst_n;

    hcm_reset_sync u_reset_sync_core (
        .clk       (clk),
        .rst_in_n  (rst_n),
        .scan_mode (scan_mode),
        .rst_out_n (core_rst_n)
    );

    // Hold the assertions off while the pin is low as well. Until its first
    // clock edge the synchronizer still holds its power-up value, and the
    // flops behind it have not been reset yet.
    assign check_rst_n = rst_n & core_rst_n;

    hcm_reset_sync u_reset_sync_apb (
        .clk       (pclk),
        .rst_in_n  (presetn),
        .scan_mode (scan_mode),
        .rst_out_n (apb_rst_n)
    );

    // Registers and the APB bridge
    wire        register_access;
    wire        register_write;
    wire [11:0] register_addr;
    wire [31:0] register_wdata;
    wire [31:0] register_rdata;
    wire        register_slverr;
    wire        tolerance;
    wire        resync_request;
    wire        resync;
    wire [8:0]  offset_u;
    wire [8:0]  offset_v;
    wire [8:0]  offset_y;
    wire        count_hit_accepted;
    wire        count_word_old;
    wire        count_hit_out_of_range;
    wire        count_marker;
    wire        count_slice_scanned;
    wire        count_point_sent;

    hcm_apb_bridge u_apb_bridge (
        .pclk         (pclk),
        .presetn_sync (apb_rst_n),
        .apb_addr     (apb_addr),
        .apb_sel      (apb_sel),
        .apb_enable   (apb_enable),
        .apb_write    (apb_write),
        .apb_wdata    (apb_wdata),
        .apb_rdata    (apb_rdata),
        .apb_ready    (apb_ready),
        .apb_slverr   (apb_slverr),
        .clk          (clk),
        .rst_n        (core_rst_n),
        .access       (register_access),
        .write        (register_write),
        .addr         (register_addr),
        .wdata        (register_wdata),
        .rdata        (register_rdata),
        .slverr       (register_slverr)
    );

    hcm_registers u_registers (
        .clk                    (clk),
        .rst_n                  (core_rst_n),
        .access                 (register_access),
        .write                  (register_write),
        .addr                   (register_addr),
        .wdata                  (register_wdata),
        .rdata                  (register_rdata),
        .slverr                 (register_slverr),
        .tolerance              (tolerance),
        .resync_request         (resync_request),
        .resync                 (resync),
        .offset_u               (offset_u),
        .offset_v               (offset_v),
        .offset_y               (offset_y),
        .count_hit_accepted     (count_hit_accepted),
        .count_word_old         (count_word_old),
        .count_hit_out_of_range (count_hit_out_of_range),
        .count_marker           (count_marker),
        .count_slice_scanned    (count_slice_scanned),
        .count_point_sent       (count_point_sent)
    );

    // Scatter
    wire        ring_hold;
    wire        ring_words_hold;
    wire        words_waiting;
    wire        ring_busy;
    wire        clear_busy;
    wire        scan_read;
    wire [7:0]  scan_read_address;
    wire        word_valid;
    wire        word_marker;
    wire [17:0] word_tick;
    wire        word_issue;
    wire        word_old;
    wire        word_may_issue;
    wire        word_done;
    wire [2:0]  scatter_read;
    wire [7:0]  scatter_read_address;
    wire [2:0]  scatter_write;
    wire [7:0]  scatter_write_address;
    wire [31:0] scatter_write_data_u;
    wire [31:0] scatter_write_data_v;
    wire [31:0] scatter_write_data_y;
    wire [31:0] bitmap_data_u;
    wire [31:0] bitmap_data_v;
    wire [31:0] bitmap_data_y;
    wire [3:0]  scatter_charge_read;
    wire [9:0]  scatter_charge_read_address;
    wire [3:0]  charge_write;
    wire [9:0]  charge_write_address;
    wire [7:0]  charge_write_data;
    wire [31:0] charge_data;

    hcm_scatter u_scatter (
        .clk                    (clk),
        .rst_n                  (core_rst_n),
        .hit_valid              (hit_valid),
        .hit_ready              (hit_ready),
        .hit_data               (hit_data),
        .offset_u               (offset_u),
        .offset_v               (offset_v),
        .offset_y               (offset_y),
        .ring_hold              (ring_hold),
        .ring_words_hold        (ring_words_hold),
        .words_waiting          (words_waiting),
        .ring_busy              (ring_busy),
        .clear_busy             (clear_busy),
        .bitmap_busy            (scan_read),
        .word_valid             (word_valid),
        .word_marker            (word_marker),
        .word_tick              (word_tick),
        .word_issue             (word_issue),
        .word_old               (word_old),
        .word_may_issue         (word_may_issue),
        .word_done              (word_done),
        .bitmap_read            (scatter_read),
        .bitmap_read_address    (scatter_read_address),
        .bitmap_write           (scatter_write),
        .bitmap_write_address   (scatter_write_address),
        .bitmap_write_data_u    (scatter_write_data_u),
        .bitmap_write_data_v    (scatter_write_data_v),
        .bitmap_write_data_y    (scatter_write_data_y),
        .bitmap_data_u          (bitmap_data_u),
        .bitmap_data_v          (bitmap_data_v),
        .bitmap_data_y          (bitmap_data_y),
        .charge_read            (scatter_charge_read),
        .charge_read_address    (scatter_charge_read_address),
        .charge_write           (charge_write),
        .charge_write_address   (charge_write_address),
        .charge_write_data      (charge_write_data),
        .charge_data            (charge_data),
        .count_hit_accepted     (count_hit_accepted),
        .count_word_old         (count_word_old),
        .count_hit_out_of_range (count_hit_out_of_range),
        .count_marker           (count_marker)
    );

    // Ring
    wire        scan_request;
    wire [4:0]  scan_slot;
    wire        scan_take;
    wire        slice_cleared;
    wire        slice_valid;
    wire [17:0] slice_tick;
    wire        slice_done;
    wire        close_request;
    wire        close_push;
    wire        ring_empty;

    hcm_ring u_ring (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .check_rst_n    (check_rst_n),
        .resync_request (resync_request),
        .resync         (resync),
        .words_waiting  (words_waiting),
        .hold           (ring_hold),
        .words_hold     (ring_words_hold),
        .word_valid     (word_valid),
        .word_marker    (word_marker),
        .word_tick      (word_tick),
        .word_issue     (word_issue),
        .word_old       (word_old),
        .word_may_issue (word_may_issue),
        .word_done      (word_done),
        .scan_request   (scan_request),
        .scan_slot      (scan_slot),
        .scan_take      (scan_take),
        .slice_cleared  (slice_cleared),
        .slice_valid    (slice_valid),
        .slice_tick     (slice_tick),
        .slice_done     (slice_done),
        .busy           (ring_busy),
        .close_request  (close_request),
        .close_push     (close_push),
        .empty          (ring_empty)
    );

    // Clear engine
    wire       clear_write;
    wire [7:0] clear_address;

    hcm_clear u_clear (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .check_rst_n   (check_rst_n),
        .scan_read     (scan_read),
        .scan_address  (scan_read_address),
        .busy          (clear_busy),
        .write_enable  (clear_write),
        .write_address (clear_address),
        .slice_cleared (slice_cleared)
    );

    // Scan
    wire [3:0]   window_ready;
    wire         window_valid;
    wire [445:0] window_data_0;
    wire [445:0] window_data_1;
    wire [445:0] window_data_2;
    wire [445:0] window_data_3;
    wire         scan_idle;

    hcm_scan u_scan (
        .clk                 (clk),
        .rst_n               (core_rst_n),
        .check_rst_n         (check_rst_n),
        .scan_mode           (scan_mode),
        .tolerance           (tolerance),
        .scan_request        (scan_request),
        .scan_slot           (scan_slot),
        .scan_take           (scan_take),
        .read_enable         (scan_read),
        .read_address        (scan_read_address),
        .read_data_u         (bitmap_data_u),
        .read_data_v         (bitmap_data_v),
        .read_data_y         (bitmap_data_y),
        .window_ready        (window_ready),
        .window_valid        (window_valid),
        .window_data_0       (window_data_0),
        .window_data_1       (window_data_1),
        .window_data_2       (window_data_2),
        .window_data_3       (window_data_3),
        .count_slice_scanned (count_slice_scanned),
        .idle                (scan_idle)
    );

    // Bitmap memories, with the scan and the clear first
    hcm_sram_bitmap u_bitmap_u (
        .clk           (clk),
        .write_enable  (clear_write | scatter_write[0]),
        .write_address (clear_write ? clear_address : scatter_write_address),
        .write_data    (scatter_write_data_u),
        .read_enable   (scan_read | scatter_read[0]),
        .read_address  (scan_read ? scan_read_address : scatter_read_address),
        .read_data     (bitmap_data_u)
    );

    hcm_sram_bitmap u_bitmap_v (
        .clk           (clk),
        .write_enable  (clear_write | scatter_write[1]),
        .write_address (clear_write ? clear_address : scatter_write_address),
        .write_data    (scatter_write_data_v),
        .read_enable   (scan_read | scatter_read[1]),
        .read_address  (scan_read ? scan_read_address : scatter_read_address),
        .read_data     (bitmap_data_v)
    );

    hcm_sram_bitmap u_bitmap_y (
        .clk           (clk),
        .write_enable  (clear_write | scatter_write[2]),
        .write_address (clear_write ? clear_address : scatter_write_address),
        .write_data    (scatter_write_data_y),
        .read_enable   (scan_read | scatter_read[2]),
        .read_address  (scan_read ? scan_read_address : scatter_read_address),
        .read_data     (bitmap_data_y)
    );

    // Charge port 1, the scatter first and the merger when its macro is free
    wire       charge_req;
    wire [1:0] charge_sel;
    wire [9:0] charge_addr;
    wire       charge_grant;
    wire [7:0] charge_rdata;
    wire [3:0] merger_charge_read;
    reg  [1:0] charge_sel_previous;

    assign charge_grant       = charge_req & ~scatter_charge_read[charge_sel];
    assign merger_charge_read = {3'd0, charge_grant} << charge_sel;

    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n)
            charge_sel_previous <= 2'd0;
        else
            charge_sel_previous <= charge_sel;
    end

    assign charge_rdata = charge_data[8 * charge_sel_previous +: 8];

    hcm_sram_charge u_charge_0 (
        .clk           (clk),
        .write_enable  (charge_write[0]),
        .write_address (charge_write_address),
        .write_data    (charge_write_data),
        .read_enable   (scatter_charge_read[0] | merger_charge_read[0]),
        .read_address  (scatter_charge_read[0] ? scatter_charge_read_address : charge_addr),
        .read_data     (charge_data[7:0])
    );

    hcm_sram_charge u_charge_1 (
        .clk           (clk),
        .write_enable  (charge_write[1]),
        .write_address (charge_write_address),
        .write_data    (charge_write_data),
        .read_enable   (scatter_charge_read[1] | merger_charge_read[1]),
        .read_address  (scatter_charge_read[1] ? scatter_charge_read_address : charge_addr),
        .read_data     (charge_data[15:8])
    );

    hcm_sram_charge u_charge_2 (
        .clk           (clk),
        .write_enable  (charge_write[2]),
        .write_address (charge_write_address),
        .write_data    (charge_write_data),
        .read_enable   (scatter_charge_read[2] | merger_charge_read[2]),
        .read_address  (scatter_charge_read[2] ? scatter_charge_read_address : charge_addr),
        .read_data     (charge_data[23:16])
    );

    hcm_sram_charge u_charge_3 (
        .clk           (clk),
        .write_enable  (charge_write[3]),
        .write_address (charge_write_address),
        .write_data    (charge_write_data),
        .read_enable   (scatter_charge_read[3] | merger_charge_read[3]),
        .read_address  (scatter_charge_read[3] ? scatter_charge_read_address : charge_addr),
        .read_data     (charge_data[31:24])
    );

    // Partitions in wire order, linked to their neighbours
    // verilator lint_off PINCONNECTEMPTY
    wire [128:0] sector_edge = {1'b1, 128'd0};
    wire [128:0] link_up_0;
    wire [128:0] link_up_1;
    wire [128:0] link_up_2;
    wire [128:0] link_down_1;
    wire [128:0] link_down_2;
    wire [128:0] link_down_3;
    wire [3:0]   run_valid;
    wire [3:0]   run_ready;
    wire [91:0]  run_data;

    hcm_partition u_partition_0 (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .window_valid (window_valid),
        .window_ready (window_ready[0]),
        .window_data  (window_data_0),
        .low_in       (sector_edge),
        .low_out      (),
        .high_in      (link_down_1),
        .high_out     (link_up_0),
        .run_valid    (run_valid[0]),
        .run_ready    (run_ready[0]),
        .run_data     (run_data[22:0]),
        .scan_en      (scan_en),
        .scan_mode    (scan_mode),
        .scan_in      (4'd0),
        .scan_out     ()
    );

    hcm_partition u_partition_1 (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .window_valid (window_valid),
        .window_ready (window_ready[1]),
        .window_data  (window_data_1),
        .low_in       (link_up_0),
        .low_out      (link_down_1),
        .high_in      (link_down_2),
        .high_out     (link_up_1),
        .run_valid    (run_valid[1]),
        .run_ready    (run_ready[1]),
        .run_data     (run_data[45:23]),
        .scan_en      (scan_en),
        .scan_mode    (scan_mode),
        .scan_in      (4'd0),
        .scan_out     ()
    );

    hcm_partition u_partition_2 (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .window_valid (window_valid),
        .window_ready (window_ready[2]),
        .window_data  (window_data_2),
        .low_in       (link_up_1),
        .low_out      (link_down_2),
        .high_in      (link_down_3),
        .high_out     (link_up_2),
        .run_valid    (run_valid[2]),
        .run_ready    (run_ready[2]),
        .run_data     (run_data[68:46]),
        .scan_en      (scan_en),
        .scan_mode    (scan_mode),
        .scan_in      (4'd0),
        .scan_out     ()
    );

    hcm_partition u_partition_3 (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .window_valid (window_valid),
        .window_ready (window_ready[3]),
        .window_data  (window_data_3),
        .low_in       (link_up_2),
        .low_out      (link_down_3),
        .high_in      (sector_edge),
        .high_out     (),
        .run_valid    (run_valid[3]),
        .run_ready    (run_ready[3]),
        .run_data     (run_data[91:69]),
        .scan_en      (scan_en),
        .scan_mode    (scan_mode),
        .scan_in      (4'd0),
        .scan_out     ()
    );

    // verilator lint_on PINCONNECTEMPTY

    // Merger
    hcm_merger u_merger (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .scan_mode    (scan_mode),
        .run_valid    (run_valid),
        .run_ready    (run_ready),
        .run_data     (run_data),
        .slice_valid  (slice_valid),
        .slice_tick   (slice_tick),
        .slice_done   (slice_done),
        .charge_req   (charge_req),
        .charge_sel   (charge_sel),
        .charge_addr  (charge_addr),
        .charge_grant (charge_grant),
        .charge_rdata (charge_rdata),
        .point_valid  (point_valid),
        .point_ready  (point_ready),
        .point_data   (point_data)
    );

    // Register the point strobe before it reaches the counter. point_ready
    // arrives late in the cycle, and the counter then moves one cycle later.
    reg point_sent;

    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n)
            point_sent <= 1'b0;
        else
            point_sent <= point_valid & point_ready;
    end

    assign count_point_sent = point_sent;

    // Scan chains are stitched by the flow
    assign scan_out = 8'd0;

    // Check the latency bound of a marker. The checker holds assertions only
    // and leaves no cells when synthesis drops them.
    hcm_latency_check u_latency_check (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .check_rst_n     (check_rst_n),
        .marker_accepted (hit_valid & hit_ready & (hit_data[39:38] == 2'd3)),
        .scan_idle       (scan_idle),
        .ring_empty      (ring_empty),
        .ring_busy       (ring_busy),
        .close_request   (close_request),
        .close_push      (close_push),
        .marker_done     (word_done),
        .word_dropped    (count_word_old),
        .resync_active   (ring_hold),
        .window_ready    (window_ready),
        .window_valid    (window_valid)
    );

endmodule
