// Closed cluster queue

module hcm_merger_close_queue (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        push,
    input  wire [3:0]  push_count,
    input  wire [53:0] push_list,
    input  wire        push_first,
    input  wire        pop,
    output wire        out_valid,
    output wire [3:0]  out_slot,
    output wire        out_full,
    output wire        out_span,
    output wire        out_first
);

    localparam ENTRIES = 16;
    localparam LISTED  = 9;

    // Entry fields: slot, table full, span, first of its slice
    wire [ENTRIES*7-1:0] entries;
    reg  [6:0]           head;
    reg  [4:0]           write_pointer;
    reg  [4:0]           read_pointer;
    reg  [4:0]           write_pointer_delayed;
    reg                  list_valid;
    reg  [3:0]           list_count;
    reg  [53:0]          list;
    reg                  list_first;
    integer              k;

    // Register the table's list, which holds at least one close on every push
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            list_valid <= 1'b0;
        else
            list_valid <= push;
    end

    always @(posedge clk) begin
        list_count <= push_count;
        list       <= push_list;
        list_first <= push_first;
    end

    // Write up to nine entries in one cycle, in list order
    genvar e;
    generate
        for (e = 0; e < ENTRIES; e = e + 1) begin : entry
            wire [3:0] offset = e[3:0] - write_pointer[3:0];
            reg  [5:0] listed;
            reg  [6:0] content;
            integer    j;

            always @(*) begin
                listed = 6'd0;
                for (j = 0; j < LISTED; j = j + 1)
                    listed = listed | (list[j*6 +: 6] & {6{offset == j[3:0]}});
            end

            always @(posedge clk) begin
                if (list_valid && offset < list_count)
                    content <= {listed, list_first && offset == 4'd0};
            end

            assign entries[e*7 +: 7] = content;
        end
    endgenerate

    // Show an entry one cycle after it is written, which is four cycles
    // after the table closes the cluster: its last charge has then been
    // added to its slot.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer         <= 5'd0;
            read_pointer          <= 5'd0;
            write_pointer_delayed <= 5'd0;
        end else begin
            if (list_valid)
                write_pointer <= write_pointer + {1'b0, list_count};
            if (pop)
                read_pointer <= read_pointer + 5'd1;
            write_pointer_delayed <= write_pointer;
        end
    end

    // Register the head entry, looking one entry ahead on a pop
    wire [3:0] next_read = read_pointer[3:0] + {3'd0, pop};
    reg  [6:0] next_head;

    always @(*) begin
        next_head = 7'd0;
        for (k = 0; k < ENTRIES; k = k + 1)
            next_head = next_head | (entries[k*7 +: 7] & {7{next_read == k[3:0]}});
    end

    always @(posedge clk) begin
        head <= next_head;
    end

    assign out_valid = read_pointer != write_pointer_delayed;
    assign {out_slot, out_full, out_span, out_first} = head;

endmodule
