// Hit scatter

module hcm_scatter (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        hit_valid,
    output wire        hit_ready,
    input  wire [39:0] hit_data,

    input  wire [8:0]  offset_u,
    input  wire [8:0]  offset_v,
    input  wire [8:0]  offset_y,

    input  wire        ring_hold,
    input  wire        ring_words_hold,
    output wire        words_waiting,
    input  wire        ring_busy,
    input  wire        clear_busy,
    input  wire        bitmap_busy,

    output wire        word_valid,
    output wire        word_marker,
    output wire [17:0] word_tick,
    output wire        word_issue,
    input  wire        word_old,
    input  wire        word_may_issue,
    input  wire        word_done,

    output wire [2:0]  bitmap_read,
    output wire [7:0]  bitmap_read_address,
    output wire [2:0]  bitmap_write,
    output wire [7:0]  bitmap_write_address,
    output wire [31:0] bitmap_write_data_u,
    output wire [31:0] bitmap_write_data_v,
    output wire [31:0] bitmap_write_data_y,
    input  wire [31:0] bitmap_data_u,
    input  wire [31:0] bitmap_data_v,
    input  wire [31:0] bitmap_data_y,

    output wire [3:0]  charge_read,
    output wire [9:0]  charge_read_address,
    output wire [3:0]  charge_write,
    output wire [9:0]  charge_write_address,
    output wire [7:0]  charge_write_data,
    input  wire [31:0] charge_data,

    output wire        count_hit_accepted,
    output wire        count_word_old,
    output wire        count_hit_out_of_range,
    output wire        count_marker
);

    localparam PLANE_Y      = 2'd2;
    localparam PLANE_MARKER = 2'd3;

    // Compress a 12-bit charge to its 4-bit code
    function [3:0] charge_code;
        input [11:0] charge;
        begin
            if (charge >= 12'd2048)
                charge_code = 4'd15;
            else if (charge >= 12'd1024)
                charge_code = 4'd14;
            else if (charge >= 12'd512)
                charge_code = 4'd13;
            else if (charge >= 12'd256)
                charge_code = 4'd12;
            else if (charge >= 12'd192)
                charge_code = 4'd11;
            else if (charge >= 12'd128)
                charge_code = 4'd10;
            else if (charge >= 12'd96)
                charge_code = 4'd9;
            else if (charge >= 12'd64)
                charge_code = 4'd8;
            else if (charge >= 12'd48)
                charge_code = 4'd7;
            else if (charge >= 12'd32)
                charge_code = 4'd6;
            else if (charge >= 12'd24)
                charge_code = 4'd5;
            else if (charge >= 12'd16)
                charge_code = 4'd4;
            else if (charge >= 12'd12)
                charge_code = 4'd3;
            else if (charge >= 12'd8)
                charge_code = 4'd2;
            else if (charge >= 12'd4)
                charge_code = 4'd1;
            else
                charge_code = 4'd0;
        end
    endfunction

    // Input register
    wire        head_valid;
    wire [39:0] head;
    wire        pop;
    wire        stop = ring_hold | clear_busy;

    hcm_skid_buffer #(
        .WIDTH (40)
    ) u_skid (
        .clk       (clk),
        .rst_n     (rst_n),
        .hold      (stop),
        .in_valid  (hit_valid),
        .in_ready  (hit_ready),
        .in_data   (hit_data),
        .out_valid (head_valid),
        .out_ready (pop),
        .out_data  (head)
    );

    wire [1:0]  plane    = head[39:38];
    wire [7:0]  hit_wire = head[37:30];
    wire [17:0] tick     = head[29:12];
    wire [11:0] charge   = head[11:0];
    wire        marker   = plane == PLANE_MARKER;

    // Apply the geometry offset and check the range
    reg [8:0] offset;

    always @* begin
        case (plane)
            2'd0:    offset = offset_u;
            2'd1:    offset = offset_v;
            default: offset = offset_y;
        endcase
    end

    wire [9:0] wire_sum  = {2'b00, hit_wire} + {offset[8], offset};
    wire       in_range  = wire_sum[9:8] == 2'b00;
    wire [7:0] wire_word = wire_sum[7:0];

    // Decide what happens to the head word, which waits while the ring closes slices
    wire active     = head_valid & ~ring_words_hold & ~clear_busy & ~ring_busy;
    wire drop_range = active & ~marker & ~in_range;
    wire drop_old   = word_valid & word_old;
    wire issue      = word_may_issue & ~bitmap_busy;

    assign word_valid  = active & (marker | in_range);
    assign word_marker = marker;
    assign word_tick   = tick;
    assign word_issue  = issue;

    assign pop           = drop_range | drop_old | word_done | issue;
    assign words_waiting = head_valid;

    // Bitmap word and bit of the hit
    wire [7:0]  address    = {tick[4:0], wire_word[7:5]};
    wire [31:0] bit_mask   = 32'd1 << wire_word[4:0];
    wire [2:0]  plane_mask = 3'd1 << plane;

    reg [7:0]  stage_address;
    reg [2:0]  stage_write;
    reg [2:0]  stage_keep;
    reg        stage_bypass;
    reg [31:0] stage_bit;
    reg        stage_charge;
    reg [1:0]  stage_charge_select;
    reg [9:0]  stage_charge_address;
    reg        stage_nibble;
    reg [3:0]  stage_code;
    reg [31:0] bypass_word;

    // The port-1 read of the word written at this edge is undefined, so
    // the hit takes that word from the bypass register instead.
    wire same_word = (|(stage_write & plane_mask)) & (stage_address == address);

    assign bitmap_read         = plane_mask & {3{issue & ~same_word}};
    assign bitmap_read_address = address;

    // Register the read-modify-write stage
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_write  <= 3'd0;
            stage_keep   <= 3'd0;
            stage_bypass <= 1'b0;
            stage_bit    <= 32'd0;
            stage_charge <= 1'b0;
        end else begin
            stage_write  <= plane_mask & {3{issue}};
            stage_keep   <= plane_mask & {3{issue & ~same_word}};
            stage_bypass <= issue & same_word;
            stage_bit    <= bit_mask & {32{issue}};
            stage_charge <= issue & (plane == PLANE_Y);
        end
    end

    always @(posedge clk) begin
        stage_address        <= address;
        stage_charge_select  <= wire_word[7:6];
        stage_charge_address <= {tick[4:0], wire_word[5:1]};
        stage_nibble         <= wire_word[0];
        stage_code           <= charge_code(charge);
    end

    // Merge the bit into the old word. These registers are all zero when
    // no hit is written, so the clear engine writes zeros through them.
    wire [31:0] merge = (bypass_word & {32{stage_bypass}}) | stage_bit;

    assign bitmap_write_data_u = (bitmap_data_u & {32{stage_keep[0]}}) | merge;
    assign bitmap_write_data_v = (bitmap_data_v & {32{stage_keep[1]}}) | merge;
    assign bitmap_write_data_y = (bitmap_data_y & {32{stage_keep[2]}}) | merge;

    assign bitmap_write         = stage_write;
    assign bitmap_write_address = stage_address;

    always @(posedge clk) begin
        bypass_word <= bitmap_write_data_u | bitmap_write_data_v | bitmap_write_data_y;
    end

    // Old Y bit tells the charge stage whether the wire was already hit
    wire [31:0] old_y_word = (bitmap_data_y & {32{stage_keep[2]}}) | (bypass_word & {32{stage_bypass}});
    wire        old_y      = |(old_y_word & stage_bit);

    hcm_scatter_charge u_charge (
        .clk           (clk),
        .rst_n         (rst_n),
        .request       (stage_charge),
        .select        (stage_charge_select),
        .address       (stage_charge_address),
        .nibble        (stage_nibble),
        .code          (stage_code),
        .repeated      (old_y),
        .read_enable   (charge_read),
        .read_address  (charge_read_address),
        .read_data     (charge_data),
        .write_enable  (charge_write),
        .write_address (charge_write_address),
        .write_data    (charge_write_data)
    );

    // Counter pulses
    assign count_hit_accepted     = issue;
    assign count_word_old         = drop_old;
    assign count_hit_out_of_range = drop_range;
    assign count_marker           = word_done;

endmodule
