// Cluster table

module hcm_merger_table (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_mode,
    input  wire        update,
    input  wire        end_of_slice,
    input  wire [7:0]  run_wire,
    input  wire [7:0]  run_wire_before,
    input  wire        run_wire_nonzero,
    input  wire [6:0]  run_start,
    input  wire [7:0]  run_end_next,
    input  wire        run_high,
    input  wire [3:0]  free_slot,
    output wire [3:0]  target_slot,
    output wire        target_new,
    output wire        close_any,
    output reg  [3:0]  close_count,
    output reg  [53:0] close_list
);

    localparam ENTRIES = 8;
    localparam WIDTH   = 31;
    localparam PAIRS   = ENTRIES * (ENTRIES - 1) / 2;

    // Entry fields: last wire, last start, last end plus one, runs minus one,
    // slot. Entries stay in place, and one age bit per pair of entries gives
    // their opening order.
    reg  [ENTRIES-1:0]         open;
    reg  [PAIRS-1:0]           age;
    reg  [PAIRS-1:0]           next_age;
    reg  [ENTRIES*ENTRIES-1:0] older;
    wire [ENTRIES*WIDTH-1:0]   entries;

    reg  [ENTRIES-1:0]         below;
    reg  [ENTRIES-1:0]         candidate;
    reg  [ENTRIES-1:0]         join_select;
    reg  [ENTRIES-1:0]         oldest;
    reg  [ENTRIES-1:0]         close_mask;
    reg  [ENTRIES-1:0]         removed;
    reg  [ENTRIES-1:0]         reusable;
    reg  [ENTRIES-1:0]         new_select;
    reg  [ENTRIES-1:0]         next_open;
    reg                        join_found;
    reg                        table_full;
    reg                        close_target;
    reg                        span;
    reg                        opened;
    reg  [3:0]                 join_runs;
    reg  [3:0]                 join_slot;
    reg  [3:0]                 runs_after;
    reg  [3:0]                 rank;
    reg  [3:0]                 close_rank;
    reg  [7:0]                 last_wire;
    reg  [6:0]                 last_start;
    reg  [7:0]                 last_end;
    integer                    a;
    integer                    b;
    integer                    i;
    integer                    j;
    integer                    k;
    integer                    m;
    integer                    n;
    integer                    p;
    integer                    q;

    // Number the pair of entries (first, second), first below second
    function integer pair;
        input integer first;
        input integer second;
        begin
            pair = first * ENTRIES - first * (first + 1) / 2 + second - first - 1;
        end
    endfunction

    // Expand the age bits: older[a*ENTRIES+b] is set when a opened before b
    always @(*) begin
        for (a = 0; a < ENTRIES; a = a + 1) begin
            for (b = 0; b < ENTRIES; b = b + 1) begin
                if (a < b)
                    older[a*ENTRIES+b] = age[pair(a, b)];
                else if (a > b)
                    older[a*ENTRIES+b] = ~age[pair(b, a)];
                else
                    older[a*ENTRIES+b] = 1'b0;
            end
        end
    end

    // Compare the run with every open cluster
    always @(*) begin
        for (i = 0; i < ENTRIES; i = i + 1) begin
            last_wire    = entries[i*WIDTH+23 +: 8];
            last_start   = entries[i*WIDTH+16 +: 7];
            last_end     = entries[i*WIDTH+8 +: 8];
            below[i]     = open[i] & run_wire_nonzero & (last_wire < run_wire_before);
            candidate[i] = open[i] & run_wire_nonzero & ~end_of_slice
                         & (last_wire == run_wire_before)
                         & ({1'b0, run_start} <= last_end)
                         & (run_end_next >= {1'b0, last_start});
        end
    end

    // Pick the oldest candidate and decide the closes. A cluster holds at
    // most 16 runs, so one that has 15 closes with the run it takes now.
    always @(*) begin
        join_runs = 4'd0;
        join_slot = 4'd0;
        for (j = 0; j < ENTRIES; j = j + 1) begin
            join_select[j] = candidate[j];
            oldest[j]      = open[j];
            for (k = 0; k < ENTRIES; k = k + 1) begin
                if (older[k*ENTRIES+j]) begin
                    join_select[j] = join_select[j] & ~candidate[k];
                    oldest[j]      = oldest[j] & ~open[k];
                end
            end
            if (join_select[j]) begin
                join_runs = join_runs | entries[j*WIDTH+4 +: 4];
                join_slot = join_slot | entries[j*WIDTH +: 4];
            end
        end

        join_found   = |candidate;
        table_full   = ~end_of_slice & ~join_found & (&(open & ~below));
        close_mask   = end_of_slice ? open : (below | (table_full ? oldest : {ENTRIES{1'b0}}));
        span         = join_found & (join_runs == 4'd14);
        close_target = ~end_of_slice & (~run_high | span);
        runs_after   = join_found ? join_runs + 4'd1 : 4'd0;
        opened       = ~end_of_slice & ~join_found & ~close_target;
        removed      = close_mask | (close_target ? join_select : {ENTRIES{1'b0}});
        reusable     = ~open | close_mask;
        new_select   = opened ? reusable & (~reusable + 1'b1) : {ENTRIES{1'b0}};
        next_open    = (open & ~removed) | new_select;
    end

    assign target_slot = join_found ? join_slot : free_slot;
    assign target_new  = ~join_found;
    assign close_any   = (|close_mask) | close_target;

    // Make a new entry younger than every other
    always @(*) begin
        for (p = 0; p < ENTRIES; p = p + 1) begin
            for (q = p + 1; q < ENTRIES; q = q + 1) begin
                if (new_select[q])
                    next_age[pair(p, q)] = 1'b1;
                else if (new_select[p])
                    next_age[pair(p, q)] = 1'b0;
                else
                    next_age[pair(p, q)] = age[pair(p, q)];
            end
        end
    end

    // List the closes oldest first, then the cluster that took the run
    always @(*) begin
        close_list = 54'd0;
        for (m = 0; m < ENTRIES; m = m + 1) begin
            rank = 4'd0;
            for (n = 0; n < ENTRIES; n = n + 1)
                rank = rank + {3'd0, close_mask[n] & older[n*ENTRIES+m]};
            for (n = 0; n < ENTRIES; n = n + 1) begin
                if (close_mask[m] && rank == n[3:0])
                    close_list[n*6 +: 6] = close_list[n*6 +: 6]
                                         | {entries[m*WIDTH +: 4], table_full, 1'b0};
            end
        end
        close_rank = 4'd0;
        for (n = 0; n < ENTRIES; n = n + 1)
            close_rank = close_rank + {3'd0, close_mask[n]};
        for (n = 0; n <= ENTRIES; n = n + 1) begin
            if (close_target && close_rank == n[3:0])
                close_list[n*6 +: 6] = close_list[n*6 +: 6] | {target_slot, 1'b0, span};
        end
        close_count = close_rank + {3'd0, close_target};
    end

    // Update the state on the free-running clock. Behind a clock gate these
    // flops would keep their power-up value in simulation when the
    // synchronized reset starts low and never falls, because the gate stays
    // closed during reset.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            open <= {ENTRIES{1'b0}};
            age  <= {PAIRS{1'b0}};
        end else if (update) begin
            open <= next_open;
            age  <= next_age;
        end
    end

    // Write the run into the entry that took it, each entry on its own gate
    wire [WIDTH-1:0] written = {run_wire, run_start, run_end_next, runs_after, target_slot};

    genvar e;
    generate
        for (e = 0; e < ENTRIES; e = e + 1) begin : entry
            wire             entry_clk;
            reg  [WIDTH-1:0] content;

            hcm_clock_gate u_clock_gate (
                .clk         (clk),
                .enable      (update && ((join_select[e] && !close_target) || new_select[e])),
                .test_enable (scan_mode),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                content <= written;
            end

            assign entries[e*WIDTH +: WIDTH] = content;
        end
    endgenerate

endmodule
