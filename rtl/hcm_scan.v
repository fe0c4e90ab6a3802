// Slice scan and window buses

module hcm_scan (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         check_rst_n,
    input  wire         scan_mode,
    input  wire         tolerance,

    input  wire         scan_request,
    input  wire [4:0]   scan_slot,
    output wire         scan_take,

    output wire         read_enable,
    output wire [7:0]   read_address,
    input  wire [31:0]  read_data_u,
    input  wire [31:0]  read_data_v,
    input  wire [31:0]  read_data_y,

    input  wire [3:0]   window_ready,
    output wire         window_valid,
    output wire [445:0] window_data_0,
    output wire [445:0] window_data_1,
    output wire [445:0] window_data_2,
    output wire [445:0] window_data_3,

    output wire         count_slice_scanned,
    output wire         idle
);

    reg       reading;
    reg [2:0] read_index;
    reg [4:0] read_slot;
    reg       capture;
    reg [2:0] capture_index;
    reg       held;
    reg       launch_valid;

    wire all_ready    = &window_ready;
    wire last_read    = reading & (read_index == 3'd7);
    wire last_capture = capture & (capture_index == 3'd7);
    wire complete     = last_capture | held;
    wire launch       = complete & all_ready;

    // Issue the first read of a slice in the cycle that decides it, so that
    // its word lands on the edge at which the partitions take the last slice.
    wire start = scan_request & ~reading & ((~capture & ~held) | launch);

    assign scan_take    = start;
    assign read_enable  = reading | start;
    assign read_address = reading ? {read_slot, read_index} : {scan_slot, 3'd0};

    // Read sequence
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reading       <= 1'b0;
            read_index    <= 3'd0;
            read_slot     <= 5'd0;
            capture       <= 1'b0;
            capture_index <= 3'd0;
            held          <= 1'b0;
            launch_valid  <= 1'b0;
        end else begin
            if (start) begin
                reading    <= 1'b1;
                read_index <= 3'd1;
                read_slot  <= scan_slot;
            end else if (last_read) begin
                reading <= 1'b0;
            end else if (reading) begin
                read_index <= read_index + 3'd1;
            end
            capture       <= read_enable;
            capture_index <= read_address[2:0];
            held          <= complete & ~all_ready;
            launch_valid  <= launch;
        end
    end

    // Slice register, one clock gate per word of the three planes
    wire [255:0] u_bits;
    wire [255:0] v_bits;
    wire [255:0] y_bits;

    genvar word;
    generate
        for (word = 0; word < 8; word = word + 1) begin : slice_word
            wire       word_clock;
            reg [31:0] u_word;
            reg [31:0] v_word;
            reg [31:0] y_word;

            hcm_clock_gate u_gate (
                .clk         (clk),
                .enable      (capture & (capture_index == word)),
                .test_enable (scan_mode),
                .gated_clk   (word_clock)
            );

            always @(posedge word_clock) begin
                u_word <= read_data_u;
                v_word <= read_data_v;
                y_word <= read_data_y;
            end

            assign u_bits[32 * word +: 32] = u_word;
            assign v_bits[32 * word +: 32] = v_word;
            assign y_bits[32 * word +: 32] = y_word;
        end
    endgenerate

    // Widen the induction planes by one wire on each side
    wire [255:0] u_wide = u_bits | ({256{tolerance}} & ({u_bits[254:0], 1'b0} | {1'b0, u_bits[255:1]}));
    wire [255:0] v_wide = v_bits | ({256{tolerance}} & ({v_bits[254:0], 1'b0} | {1'b0, v_bits[255:1]}));

    // Cut the windows, with wires outside the sector tied to zero
    wire [1783:0] window;

    genvar part;
    genvar index;
    generate
        for (part = 0; part < 4; part = part + 1) begin : window_cut
            assign window[446 * part +: 64] = y_bits[64 * part +: 64];
            for (index = 0; index < 191; index = index + 1) begin : induction
                if (64 * part - 64 + index >= 0 && 64 * part - 64 + index <= 255) begin : in_sector
                    assign window[446 * part + 64 + index]  = u_wide[64 * part - 64 + index];
                    assign window[446 * part + 255 + index] = v_wide[64 * part - 64 + index];
                end else begin : off_sector
                    assign window[446 * part + 64 + index]  = 1'b0;
                    assign window[446 * part + 255 + index] = 1'b0;
                end
            end
        end
    endgenerate

    assign window_data_0 = window[445:0];
    assign window_data_1 = window[891:446];
    assign window_data_2 = window[1337:892];
    assign window_data_3 = window[1783:1338];
    assign window_valid  = launch_valid;

    assign count_slice_scanned = launch_valid;
    assign idle                = ~reading & ~capture & ~held & ~launch_valid;

    // Check the window handshake
    always @(posedge clk) begin
        if (check_rst_n)
            assert (!launch_valid || all_ready);
    end

endmodule
