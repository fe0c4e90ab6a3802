// Bitmap clear engine

module hcm_clear (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       check_rst_n,
    input  wire       scan_read,
    input  wire [7:0] scan_address,
    output wire       busy,
    output wire       write_enable,
    output wire [7:0] write_address,
    output wire       slice_cleared
);

    reg       initial_clear;
    reg [7:0] initial_address;
    reg       slice_write;
    reg [7:0] slice_address;

    // Clear all 256 words after reset
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            initial_clear   <= 1'b1;
            initial_address <= 8'd0;
        end else if (initial_clear) begin
            initial_address <= initial_address + 8'd1;
            if (initial_address == 8'd255)
                initial_clear <= 1'b0;
        end
    end

    // Follow the scan one cycle behind
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            slice_write <= 1'b0;
        else
            slice_write <= scan_read;
    end

    always @(posedge clk) begin
        slice_address <= scan_address;
    end

    assign busy          = initial_clear;
    assign write_enable  = initial_clear | slice_write;
    assign write_address = initial_clear ? initial_address : slice_address;
    assign slice_cleared = slice_write & (slice_address[2:0] == 3'd7);

    // No slice can be scanned before the first clear is done
    always @(posedge clk) begin
        if (check_rst_n)
            assert (!(initial_clear && scan_read));
    end

endmodule
