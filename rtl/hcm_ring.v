// Slice ring

module hcm_ring (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        check_rst_n,
    input  wire        resync_request,
    input  wire        resync,
    input  wire        words_waiting,
    output wire        hold,
    output wire        words_hold,

    input  wire        word_valid,
    input  wire        word_marker,
    input  wire [17:0] word_tick,
    input  wire        word_issue,
    output wire        word_old,
    output wire        word_may_issue,
    output wire        word_done,

    output wire        scan_request,
    output wire [4:0]  scan_slot,
    input  wire        scan_take,
    input  wire        slice_cleared,

    output wire        slice_valid,
    output wire [17:0] slice_tick,
    input  wire        slice_done,

    output wire        busy,
    output wire        close_request,
    output wire        close_push,
    output wire        empty
);

    reg [17:0] base;
    reg        base_valid;
    reg        pending;
    reg [31:0] slot_open;
    reg [31:0] slot_busy;
    reg [12:0] owner [0:31];
    reg [4:0]  queue [0:31];
    reg [5:0]  tail;
    reg [5:0]  scan_pointer;
    reg [5:0]  cleared_pointer;
    reg [5:0]  head;

    integer i;

    // Classify the word against the base
    // verilator lint_off UNUSEDSIGNAL
    wire [17:0] distance   = word_tick - base;
    // verilator lint_on UNUSEDSIGNAL
    wire        behind     = distance[17];
    wire        beyond     = |distance[16:5];
    wire        beyond_two = |distance[16:6];
    wire [4:0]  slot       = word_tick[4:0];
    wire [4:0]  start      = base[4:0];

    assign word_old = base_valid & behind;

    // A marker closes up to its own tick, a far hit up to its tick minus 32.
    // The word only registers the range, and the close engine below works
    // on it in the following cycles while the head waits.
    wire word_close = word_valid & base_valid & ~behind & (word_marker | beyond);

    assign word_done      = word_valid & word_marker & ~(base_valid & behind);
    assign word_may_issue = word_valid & ~word_marker & (~base_valid | (~behind & ~beyond & ~slot_busy[slot]));

    reg        closing;
    reg [31:0] close_range;
    reg [31:0] close_from;

    // Slots from the base up to the word's slot, in ring order
    reg [31:0] from_base;
    reg [31:0] to_slot;

    always @* begin
        for (i = 0; i < 32; i = i + 1) begin
            from_base[i] = (i >= start);
            to_slot[i]   = (i <= slot);
        end
    end

    wire        wrap      = slot < start;
    wire [31:0] span      = wrap ? (from_base | to_slot) : (from_base & to_slot);
    wire        whole     = word_marker ? beyond : beyond_two;
    wire [31:0] new_range = whole ? 32'hffff_ffff : span;

    // Pick the oldest open slice in range, searching from the old base
    wire [31:0] candidates = slot_open & close_range & {32{closing}};
    wire [31:0] upper      = candidates & close_from;
    wire [31:0] search     = (|upper) ? upper : candidates;

    reg [31:0] search_below;
    reg [31:0] candidate_below;
    reg [4:0]  close_slot;

    always @* begin
        search_below = {search[30:0], 1'b0};
        search_below = search_below | {search_below[30:0], 1'b0};
        search_below = search_below | {search_below[29:0], 2'b0};
        search_below = search_below | {search_below[27:0], 4'b0};
        search_below = search_below | {search_below[23:0], 8'b0};
        search_below = search_below | {search_below[15:0], 16'b0};
    end

    always @* begin
        candidate_below = {candidates[30:0], 1'b0};
        candidate_below = candidate_below | {candidate_below[30:0], 1'b0};
        candidate_below = candidate_below | {candidate_below[29:0], 2'b0};
        candidate_below = candidate_below | {candidate_below[27:0], 4'b0};
        candidate_below = candidate_below | {candidate_below[23:0], 8'b0};
        candidate_below = candidate_below | {candidate_below[15:0], 16'b0};
    end

    wire [31:0] first = search & ~search_below;
    wire        found = |candidates;
    wire        more  = |(candidates & candidate_below);

    always @* begin
        close_slot = 5'd0;
        for (i = 0; i < 32; i = i + 1) begin
            if (first[i])
                close_slot = close_slot | i[4:0];
        end
    end

    assign close_push    = found;
    assign close_request = word_close;
    assign busy          = closing;

    // A resync first lets the scatter handle every word taken up to the write, since those
    // belong to the old count. The port stays closed from the write on. Then every open slice is
    // closed and the ring waits until every slot is free.
    reg  draining;
    wire resync_start = draining & ~words_waiting;
    wire all_free     = ~|(slot_open | slot_busy);
    wire resync_done  = pending & ~closing & all_free;

    assign hold       = resync_request | resync | draining | pending;
    assign words_hold = pending;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            closing <= 1'b0;
        else
            closing <= resync_start | word_close | more;
    end

    always @(posedge clk) begin
        if (resync_start) begin
            close_range <= 32'hffff_ffff;
            if (!closing)
                close_from <= from_base;
        end else if (word_close) begin
            close_range <= new_range;
            close_from  <= from_base;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            draining   <= 1'b0;
            pending    <= 1'b0;
            base_valid <= 1'b0;
            base       <= 18'd0;
        end else begin
            draining <= (resync & ~draining & ~pending) | (draining & ~resync_start);
            pending  <= resync_start | (pending & ~resync_done);
            if (resync_done) begin
                base_valid <= 1'b0;
            end else if (word_done) begin
                base       <= word_tick + 18'd1;
                base_valid <= 1'b1;
            end else if (word_close) begin
                base <= word_tick - 18'd31;
            end else if (word_issue & ~base_valid) begin
                base       <= word_tick;
                base_valid <= 1'b1;
            end
        end
    end

    // Slot states
    wire [4:0]  head_slot  = queue[head[4:0]];
    wire [31:0] open_mask  = {31'd0, word_issue} << slot;
    wire [31:0] close_mask = first;
    wire [31:0] free_mask  = {31'd0, slice_done} << head_slot;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_open <= 32'd0;
            slot_busy <= 32'd0;
        end else begin
            slot_open <= (slot_open | open_mask) & ~close_mask;
            slot_busy <= (slot_busy | close_mask) & ~free_mask;
        end
    end

    always @(posedge clk) begin
        if (word_issue)
            owner[slot] <= word_tick[17:5];
    end

    // Closed slices in tick order
    always @(posedge clk) begin
        if (found)
            queue[tail[4:0]] <= close_slot;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tail            <= 6'd0;
            scan_pointer    <= 6'd0;
            cleared_pointer <= 6'd0;
            head            <= 6'd0;
        end else begin
            if (found)
                tail <= tail + 6'd1;
            if (scan_take)
                scan_pointer <= scan_pointer + 6'd1;
            if (slice_cleared)
                cleared_pointer <= cleared_pointer + 6'd1;
            if (slice_done)
                head <= head + 6'd1;
        end
    end

    assign scan_request = scan_pointer != tail;
    assign scan_slot    = queue[scan_pointer[4:0]];
    assign slice_valid  = head != cleared_pointer;
    assign slice_tick   = {owner[head_slot], head_slot};
    assign empty        = head == tail;

    // Check the handshakes with the clear engine and the merger
    always @(posedge clk) begin
        if (check_rst_n) begin
            assert (!slice_cleared || cleared_pointer != scan_pointer);
            assert (!slice_done || slice_valid);
        end
    end

endmodule
