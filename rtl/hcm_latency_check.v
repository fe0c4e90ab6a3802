// Marker to window latency check

module hcm_latency_check (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       check_rst_n,
    input  wire       marker_accepted,
    input  wire       scan_idle,
    input  wire       ring_empty,
    input  wire       ring_busy,
    input  wire       close_request,
    input  wire       close_push,
    input  wire       marker_done,
    input  wire       word_dropped,
    input  wire       resync_active,
    input  wire [3:0] window_ready,
    input  wire       window_valid
);

    localparam BOUND = 4'd13;

    // The bound holds for a marker accepted while the scan and the
    // partitions are idle and no other slice is closed or being closed.
    wire quiet = scan_idle & ring_empty & ~ring_busy & ~close_request & ~resync_active & (&window_ready);

    reg       armed;
    reg       taken;
    reg       closed;
    reg [3:0] elapsed;

    // Count cycles from the marker to the window load of its first slice
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            armed   <= 1'b0;
            taken   <= 1'b0;
            closed  <= 1'b0;
            elapsed <= 4'd0;
        end else if (!armed) begin
            armed   <= marker_accepted & quiet;
            taken   <= 1'b0;
            closed  <= 1'b0;
            elapsed <= 4'd1;
        end else begin
            elapsed <= elapsed + 4'd1;
            if (closed) begin
                if (window_valid)
                    armed <= 1'b0;
            end else if (resync_active | word_dropped) begin
                armed <= 1'b0;
            end else if (close_push) begin
                closed <= 1'b1;
            end else if (taken & ~ring_busy) begin
                armed <= 1'b0;
            end else if (marker_done) begin
                taken <= 1'b1;
            end
        end
    end

    // Check only once the reset has acted
    always @(posedge clk) begin
        if (check_rst_n && armed)
            assert (elapsed < BOUND || (closed && window_valid));
    end

endmodule
