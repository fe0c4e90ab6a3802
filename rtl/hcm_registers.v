// Control and status registers

module hcm_registers (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        access,
    input  wire        write,
    input  wire [11:0] addr,
    // Registers are at most 9 bits wide, so wdata[31:9] goes unused
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [31:0] wdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output reg  [31:0] rdata,
    output reg         slverr,
    output reg         tolerance,
    output wire        resync_request,
    output wire        resync,
    output reg  [8:0]  offset_u,
    output reg  [8:0]  offset_v,
    output reg  [8:0]  offset_y,
    input  wire        count_hit_accepted,
    input  wire        count_word_old,
    input  wire        count_hit_out_of_range,
    input  wire        count_marker,
    input  wire        count_slice_scanned,
    input  wire        count_point_sent
);

    localparam [31:0] IDENTIFICATION = 32'h48434D01;

    reg [31:0] hits_accepted;
    reg [31:0] words_old;
    reg [31:0] hits_out_of_range;
    reg [31:0] markers;
    reg [31:0] slices_scanned;
    reg [31:0] points_sent;
    reg        resync_written;
    reg        access_done;

    // Decode the word address; low address bits must be zero
    wire aligned      = addr[1:0] == 2'b00;
    wire select_id    = aligned && addr[11:2] == 10'h000;
    wire select_ctrl  = aligned && addr[11:2] == 10'h001;
    wire select_u     = aligned && addr[11:2] == 10'h002;
    wire select_v     = aligned && addr[11:2] == 10'h003;
    wire select_y     = aligned && addr[11:2] == 10'h004;
    wire select_count = aligned && addr[11:5] == 7'h01 && addr[4:2] <= 3'd5;
    wire writable     = select_ctrl || select_u || select_v || select_y;
    wire readable     = writable || select_id || select_count;

    // Answer in the cycle of the access
    always @(*) begin
        slverr = !readable || (write && !writable);
        rdata  = 32'd0;
        if (!write && !slverr) begin
            case (1'b1)
                select_id:   rdata = IDENTIFICATION;
                select_ctrl: rdata = {31'd0, tolerance};
                select_u:    rdata = {{23{offset_u[8]}}, offset_u};
                select_v:    rdata = {{23{offset_v[8]}}, offset_v};
                select_y:    rdata = {{23{offset_y[8]}}, offset_y};
                default: begin
                    case (addr[4:2])
                        3'd0:    rdata = hits_accepted;
                        3'd1:    rdata = words_old;
                        3'd2:    rdata = hits_out_of_range;
                        3'd3:    rdata = markers;
                        3'd4:    rdata = slices_scanned;
                        default: rdata = points_sent;
                    endcase
                end
            endcase
        end
    end

    // Write the control and offset registers
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tolerance <= 1'b0;
            offset_u  <= 9'd0;
            offset_v  <= 9'd0;
            offset_y  <= 9'd0;
        end else if (access && write) begin
            if (select_ctrl)
                tolerance <= wdata[0];
            if (select_u)
                offset_u <= wdata[8:0];
            if (select_v)
                offset_v <= wdata[8:0];
            if (select_y)
                offset_y <= wdata[8:0];
        end
    end

    // Pulse resync in the cycle after the write. The written bit is loaded
    // only on an access, so it is taken from the bridge's held data like
    // every other register.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            resync_written <= 1'b0;
            access_done    <= 1'b0;
        end else begin
            if (access)
                resync_written <= write && select_ctrl && wdata[1];
            access_done <= access;
        end
    end

    assign resync_request = access && write && select_ctrl && wdata[1];
    assign resync         = resync_written && access_done;

    // Count events, wrapping at 2^32
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hits_accepted     <= 32'd0;
            words_old         <= 32'd0;
            hits_out_of_range <= 32'd0;
            markers           <= 32'd0;
            slices_scanned    <= 32'd0;
            points_sent       <= 32'd0;
        end else begin
            if (count_hit_accepted)
                hits_accepted <= hits_accepted + 32'd1;
            if (count_word_old)
                words_old <= words_old + 32'd1;
            if (count_hit_out_of_range)
                hits_out_of_range <= hits_out_of_range + 32'd1;
            if (count_marker)
                markers <= markers + 32'd1;
            if (count_slice_scanned)
                slices_scanned <= slices_scanned + 32'd1;
            if (count_point_sent)
                points_sent <= points_sent + 32'd1;
        end
    end

endmodule
