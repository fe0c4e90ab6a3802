// Torbernite-HCM top-level testbench

module hcm_tb;

    timeunit 1ns;
    timeprecision 1ps;

    localparam logic [11:0] ADDRESS_ID       = 12'h000;
    localparam logic [11:0] ADDRESS_CONTROL  = 12'h004;
    localparam logic [11:0] ADDRESS_OFFSET_U = 12'h008;
    localparam logic [11:0] ADDRESS_OFFSET_V = 12'h00C;
    localparam logic [11:0] ADDRESS_OFFSET_Y = 12'h010;
    localparam logic [11:0] ADDRESS_COUNTER  = 12'h020;
    localparam logic [31:0] ID_VALUE         = 32'h48434D01;

    localparam int COUNTER_SLICES = 4;
    localparam int COUNTER_POINTS = 5;

    localparam int KIND_WORD  = 0;
    localparam int KIND_WRITE = 1;
    localparam int KIND_READY = 2;
    localparam int KIND_IDLE  = 3;
    localparam int KIND_PACE  = 4;
    localparam int KIND_DRAIN = 5;
    localparam int KIND_END   = 15;

    localparam int READY_RANDOM = 0;
    localparam int READY_HIGH   = 1;
    localparam int READY_LOW    = 2;

    localparam real CORE_RESET_NS = 200.0;
    localparam real APB_RESET_NS  = 160.0;
    localparam real PCLK_NS       = 40.0;
    localparam int  CLEAR_CYCLES  = 256;

    // Ports
    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        hit_valid = 1'b0;
    wire         hit_ready;
    logic [39:0] hit_data = '0;
    wire         point_valid;
    logic        point_ready = 1'b0;
    wire  [63:0] point_data;
    logic        pclk = 1'b0;
    logic        presetn = 1'b0;
    logic [11:0] apb_addr = '0;
    logic        apb_sel = 1'b0;
    logic        apb_enable = 1'b0;
    logic        apb_write = 1'b0;
    logic [31:0] apb_wdata = '0;
    wire  [31:0] apb_rdata;
    wire         apb_ready;
    wire         apb_slverr;
    logic        scan_en = 1'b0;
    logic        scan_mode = 1'b0;
    logic [7:0]  scan_in = '0;
    wire  [7:0]  scan_out;

    hcm dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .hit_valid   (hit_valid),
        .hit_ready   (hit_ready),
        .hit_data    (hit_data),
        .point_valid (point_valid),
        .point_ready (point_ready),
        .point_data  (point_data),
        .pclk        (pclk),
        .presetn     (presetn),
        .apb_addr    (apb_addr),
        .apb_sel     (apb_sel),
        .apb_enable  (apb_enable),
        .apb_write   (apb_write),
        .apb_wdata   (apb_wdata),
        .apb_rdata   (apb_rdata),
        .apb_ready   (apb_ready),
        .apb_slverr  (apb_slverr),
        .scan_en     (scan_en),
        .scan_mode   (scan_mode),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    // Partition on its own, for the partition run
    logic         partition_rst_n = 1'b0;
    logic         partition_window_valid = 1'b0;
    wire          partition_window_ready;
    logic [445:0] partition_window_data = '0;
    logic [128:0] partition_low_in = '0;
    wire  [128:0] partition_low_out;
    logic [128:0] partition_high_in = '0;
    wire  [128:0] partition_high_out;
    wire          partition_run_valid;
    logic         partition_run_ready = 1'b0;
    wire  [22:0]  partition_run_data;
    logic         partition_scan_mode = 1'b0;

    // verilator lint_off PINCONNECTEMPTY
    hcm_partition partition_dut (
        .clk          (clk),
        .rst_n        (partition_rst_n),
        .window_valid (partition_window_valid),
        .window_ready (partition_window_ready),
        .window_data  (partition_window_data),
        .low_in       (partition_low_in),
        .low_out      (partition_low_out),
        .high_in      (partition_high_in),
        .high_out     (partition_high_out),
        .run_valid    (partition_run_valid),
        .run_ready    (partition_run_ready),
        .run_data     (partition_run_data),
        .scan_en      (1'b0),
        .scan_mode    (partition_scan_mode),
        .scan_in      (4'd0),
        .scan_out     ()
    );
    // verilator lint_on PINCONNECTEMPTY

    // Run settings
    string test_name = "workload";
    int    seed = 1;
    real   period_ns = 12.5;
    int    errors = 0;
    bit    verbose = 1'b0;
    longint cycle = 0;

    // Clocks
    initial begin
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("period_ns=%f", period_ns));
        forever #(period_ns / 2.0) clk = ~clk;
    end

    initial begin
        #(7.0 + 3.0 * (seed % 5));
        forever #(PCLK_NS / 2.0) pclk = ~pclk;
    end

    always @(posedge clk) cycle <= cycle + 1;

    // Failures
    task automatic fail(input string message);
        errors++;
        $display("BENCH FAIL: %s (cycle %0d, %0t)", message, cycle, $realtime);
        if (errors >= 20) begin
            $display("BENCH FAIL: too many errors, stopping");
            $finish;
        end
    endtask

    // Watchdog
    longint watchdog_cycles = 400000;

    always @(posedge clk) begin
        if (cycle > watchdog_cycles) begin
            $display("BENCH FAIL: watchdog after %0d cycles in test %s", cycle, test_name);
            $finish;
        end
    end

    // Reset monitor
    // hit_ready and point_valid must stay low while rst_n is low and for the
    // 256-cycle clear that follows it.
    longint cycles_since_release = 0;
    longint release_to_ready = -1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cycles_since_release <= 0;
        end else begin
            cycles_since_release <= cycles_since_release + 1;
        end
    end

    always @(negedge clk) begin
        if (cycle > 1 && (!rst_n || cycles_since_release < CLEAR_CYCLES)) begin
            if (hit_ready === 1'b1) fail($sformatf("hit_ready high %0d cycles after rst_n release (rst_n %b)", cycles_since_release, rst_n));
            if (point_valid === 1'b1) fail("point_valid high during core reset or clear");
        end
    end

    // Point port
    int   ready_mode = READY_RANDOM;
    int   ready_base_mode = READY_RANDOM;
    int   ready_cycles_left = 0;
    int   stall_cycles_left = 0;
    logic [63:0] expected_points[$];
    string case_name = "";
    bit   checking = 1'b0;
    int   case_points_received = 0;
    longint first_point_cycle = -1;
    longint last_point_cycle = -1;
    longint points_since_reset = 0;
    longint points_history[3] = '{0, 0, 0};
    bit   point_pending = 1'b0;
    logic [63:0] pending_data;
    bit   held_valid = 1'b0;
    logic [63:0] held_data;

    function automatic string point_fields(input logic [63:0] point);
        return $sformatf("tick %0d wire %0d.%0d position %0d.%0d charge %0d wires %0d flags %b",
                         point[63:46], point[45:38], point[37:34], point[33:27], point[26:23],
                         point[22:7], point[6:3] + 1, point[2:0]);
    endfunction

    always @(negedge clk) begin
        if (ready_cycles_left > 0) begin
            ready_cycles_left--;
            if (ready_cycles_left == 0) ready_mode = ready_base_mode;
        end
        case (ready_mode)
            READY_HIGH: point_ready = 1'b1;
            READY_LOW:  point_ready = 1'b0;
            default: begin
                if (stall_cycles_left > 0) begin
                    stall_cycles_left--;
                    point_ready = 1'b0;
                end else if ($urandom_range(99) < 2) begin
                    stall_cycles_left = $urandom_range(40, 5);
                    point_ready = 1'b0;
                end else begin
                    point_ready = $urandom_range(99) < 75;
                end
            end
        endcase

        // point_data must hold while the point waits
        if (rst_n && held_valid && point_valid !== 1'b1)
            fail("point_valid fell before the point was taken");
        if (rst_n && held_valid && point_data !== held_data)
            fail($sformatf("point_data changed while waiting: %h to %h", held_data, point_data));
        held_valid = rst_n && point_valid === 1'b1 && !point_ready;
        held_data = point_data;

        point_pending = rst_n && point_valid === 1'b1 && point_ready;
        pending_data = point_data;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            points_since_reset <= 0;
        end else begin
            points_history[2] <= points_history[1];
            points_history[1] <= points_history[0];
            points_history[0] <= points_since_reset;
            if (point_pending) begin
                points_since_reset <= points_since_reset + 1;
                take_point(pending_data);
            end
        end
    end

    task automatic take_point(input logic [63:0] point);
        logic [63:0] expected;
        if (verbose) $display("point %h at cycle %0d", point, cycle);
        if (abort_traffic) return;
        if (!checking) begin
            fail($sformatf("point %h (%s) outside a case", point, point_fields(point)));
            return;
        end
        if (first_point_cycle < 0) first_point_cycle = cycle;
        last_point_cycle = cycle;
        if (expected_points.size() == 0) begin
            fail($sformatf("case %s: unexpected point %h (%s)", case_name, point, point_fields(point)));
        end else begin
            expected = expected_points.pop_front();
            if (point !== expected) begin
                fail($sformatf("case %s: point %0d is %h (%s), expected %h (%s)", case_name,
                               case_points_received, point, point_fields(point), expected, point_fields(expected)));
            end
        end
        case_points_received++;
    endtask

    // Hit port
    int  pace_mode = 0;
    bit  abort_traffic = 1'b0;
    bit  case_stuck = 1'b0;

    function automatic int pick_gap();
        case (pace_mode)
            1: return 0;
            2: return $urandom_range(7);
            default: return $urandom_range(3);
        endcase
    endfunction

    // Drive the hit port at the falling edge, so nothing races the flops
    task automatic send_word(input logic [39:0] word, input int gap);
        int wait_cycles = 0;
        repeat (gap) @(negedge clk);
        hit_valid = 1'b1;
        hit_data = word;
        forever begin
            if (abort_traffic) begin
                hit_valid = 1'b0;
                return;
            end
            if (hit_ready === 1'b1) begin
                @(posedge clk);
                if (rst_n) break;
            end
            @(negedge clk);
            if (++wait_cycles > 50000) begin
                fail($sformatf("case %s: word %h not taken for %0d cycles", case_name, word, wait_cycles));
                case_stuck = 1'b1;
                hit_valid = 1'b0;
                return;
            end
        end
        if (verbose) $display("word %h taken at cycle %0d", word, cycle);
        @(negedge clk);
        hit_valid = 1'b0;
    endtask

    // APB requester
    bit     apb_lock = 1'b0;
    int     apb_reset_count = 0;
    int     core_reset_count = 0;
    int     last_access_cycles = 0;
    realtime last_apb_end_time = -1.0;
    bit     after_apb_reset = 1'b1;

    always @(negedge presetn) begin
        apb_reset_count++;
        after_apb_reset = 1'b1;
    end
    always @(negedge rst_n) core_reset_count++;

    task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                                output logic [31:0] read_data, output bit slverr, output bit aborted,
                                input bit immediate = 1'b0);
        int resets;
        int core_resets = core_reset_count;
        int access_cycles = 0;
        aborted = 1'b0;
        slverr = 1'b0;
        read_data = '0;

        // Start at once after another access, so transfers run back to back
        if (!immediate && $realtime != last_apb_end_time) @(negedge pclk);
        resets = apb_reset_count;
        apb_sel = 1'b1;
        apb_enable = 1'b0;
        apb_write = write;
        apb_addr = address;
        apb_wdata = data;
        @(posedge pclk);
        @(negedge pclk);
        apb_enable = 1'b1;

        forever begin
            if (apb_reset_count != resets || !presetn) begin
                aborted = 1'b1;
                break;
            end
            if (apb_ready === 1'b1) begin
                read_data = apb_rdata;
                slverr = apb_slverr;
                @(posedge pclk);
                if (apb_reset_count != resets || !presetn) aborted = 1'b1;
                @(negedge pclk);
                break;
            end
            @(negedge pclk);
            if (++access_cycles > 400) begin
                fail($sformatf("APB access to %h hangs", address));
                aborted = 1'b1;
                break;
            end
        end
        last_access_cycles = access_cycles + 2;
        apb_sel = 1'b0;
        apb_enable = 1'b0;
        last_apb_end_time = $realtime;

        // Check the wait states of a normal access, 2 to 5. The first access after presetn may wait longer.
        if (!aborted && rst_n && core_reset_count == core_resets && cycles_since_release > 400 &&
            !after_apb_reset && (access_cycles < 2 || access_cycles > 5))
            fail($sformatf("APB access to %h had %0d wait states", address, access_cycles));
        if (!aborted && resets == apb_reset_count) after_apb_reset = 1'b0;
    endtask

    task automatic apb_lock_take();
        while (apb_lock) @(negedge pclk);
        apb_lock = 1'b1;
    endtask

    task automatic apb_write_checked(input logic [11:0] address, input logic [31:0] data);
        logic [31:0] read_data;
        bit slverr;
        bit aborted;
        apb_lock_take();
        apb_transfer(1'b1, address, data, read_data, slverr, aborted);
        apb_lock = 1'b0;
        if (abort_traffic) return;
        if (aborted || slverr) fail($sformatf("write of %h to %h: slverr %0d aborted %0d", data, address, slverr, aborted));
    endtask

    task automatic apb_read_value(input logic [11:0] address, output logic [31:0] value);
        bit slverr;
        bit aborted;
        apb_lock_take();
        apb_transfer(1'b0, address, '0, value, slverr, aborted);
        apb_lock = 1'b0;
        if (abort_traffic) return;
        if (aborted || slverr) fail($sformatf("read of %h: slverr %0d aborted %0d", address, slverr, aborted));
    endtask

    task automatic apb_read_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
        logic [31:0] value;
        apb_read_value(address, value);
        if (value !== expected) fail($sformatf("%s: register %h reads %h, expected %h", what, address, value, expected));
    endtask

    task automatic read_counters(output logic [31:0] values[6]);
        for (int index = 0; index < 6; index++) apb_read_value(ADDRESS_COUNTER + 12'(4 * index), values[index]);
    endtask

    // Cases
    logic [95:0] case_events[8192];
    logic [63:0] case_expected[4096];
    logic [31:0] case_counters[6];
    logic [31:0] start_counters[6];
    bit   case_body = 1'b0;
    int   cases_played = 0;
    string counter_names[6] = '{"HITS_ACCEPTED", "WORDS_OLD", "HITS_OUT_OF_RANGE", "MARKERS",
                                "SLICES_SCANNED", "POINTS_SENT"};

    task automatic drain_case(input int points_before, input int scanned_before);
        logic [31:0] scanned;
        int polls = 0;
        int wait_cycles = 0;
        while (case_points_received < points_before && !abort_traffic && !case_stuck) begin
            @(negedge clk);
            if (++wait_cycles > 100000) begin
                fail($sformatf("case %s: %0d of %0d points before a write", case_name, case_points_received, points_before));
                case_stuck = 1'b1;
            end
        end
        while (!abort_traffic && !case_stuck) begin
            apb_read_value(ADDRESS_COUNTER + 12'(4 * COUNTER_SLICES), scanned);
            if (scanned - start_counters[COUNTER_SLICES] == scanned_before) break;
            if (++polls > 300) begin
                fail($sformatf("case %s: SLICES_SCANNED rose by %0d, expected %0d before a write", case_name,
                               scanned - start_counters[COUNTER_SLICES], scanned_before));
                case_stuck = 1'b1;
            end
        end
        repeat (100) @(negedge clk);
    endtask

    task automatic load_case(input string name);
        string stem = {"tests/cases/", name};
        for (int index = 0; index < 8192; index++) case_events[index] = {4'(KIND_END), 92'd0};
        $readmemh({stem, ".in.hex"}, case_events);
        $readmemh({stem, ".points.hex"}, case_expected);
        $readmemh({stem, ".counters.hex"}, case_counters);
    endtask

    task automatic play_case(input string name);
        logic [95:0] event_word;
        logic [31:0] end_counters[6];
        int kind;
        int wait_cycles = 0;
        int point_count;
        longint started = cycle;

        load_case(name);
        point_count = case_counters[COUNTER_POINTS];
        case_name = name;
        $display("case %s: start, %0d points expected", name, point_count);

        read_counters(start_counters);
        expected_points.delete();
        for (int index = 0; index < point_count; index++) expected_points.push_back(case_expected[index]);
        case_points_received = 0;
        first_point_cycle = -1;
        last_point_cycle = -1;
        checking = 1'b1;
        pace_mode = 0;
        ready_mode = READY_RANDOM;
        ready_base_mode = READY_RANDOM;
        ready_cycles_left = 0;
        case_stuck = 1'b0;
        @(negedge clk);

        for (int index = 0; index < 8192 && !abort_traffic && !case_stuck; index++) begin
            event_word = case_events[index];
            kind = int'(event_word[95:92]);
            case (kind)
                KIND_WORD: begin
                    case_body = 1'b1;
                    send_word(event_word[39:0], pick_gap());
                end
                KIND_WRITE, KIND_DRAIN: begin
                    case_body = 1'b0;
                    drain_case(int'(event_word[91:76]), int'(event_word[75:60]));
                    if (kind == KIND_WRITE && !abort_traffic && !case_stuck)
                        apb_write_checked(event_word[59:48], event_word[31:0]);
                    @(negedge clk);
                end
                KIND_READY: begin
                    ready_mode = int'(event_word[35:32]);
                    ready_cycles_left = int'(event_word[31:0]);
                    if (ready_cycles_left == 0) ready_base_mode = ready_mode;
                end
                KIND_IDLE: repeat (int'(event_word[31:0])) @(negedge clk);
                KIND_PACE: pace_mode = int'(event_word[31:0]);
                KIND_END: break;
                default: fail($sformatf("case %s: unknown event %h", name, event_word));
            endcase
        end

        // Wait for the points, then for stragglers
        while (case_points_received < point_count && !abort_traffic) begin
            @(negedge clk);
            if (++wait_cycles > 50000) begin
                fail($sformatf("case %s: received %0d of %0d points", name, case_points_received, point_count));
                break;
            end
        end
        ready_mode = READY_RANDOM;
        ready_base_mode = READY_RANDOM;
        ready_cycles_left = 0;
        repeat (200) @(negedge clk);
        case_body = 1'b0;
        if (abort_traffic) begin
            checking = 1'b0;
            expected_points.delete();
            $display("case %s: stopped after %0d of %0d points", name, case_points_received, point_count);
            return;
        end

        // Counters
        while (apb_lock) @(negedge pclk);
        read_counters(end_counters);
        for (int index = 0; index < 6; index++) begin
            if (end_counters[index] - start_counters[index] !== case_counters[index])
                fail($sformatf("case %s: %s rose by %0d, expected %0d", name, counter_names[index],
                               end_counters[index] - start_counters[index], case_counters[index]));
        end
        checking = 1'b0;
        cases_played++;
        $display("case %s: done, %0d points in %0d cycles", name, case_points_received, cycle - started);
    endtask

    // Resets
    // Code that must act at a reset edge follows these tasks in sequence.
    // A pending wait() on rst_n can hide its falling edge from edge-triggered
    // processes in Verilator 5.046, which then miss the asynchronous reset.
    task automatic core_reset(input real length_ns);
        rst_n = 1'b0;
        #(length_ns);
        rst_n = 1'b1;
    endtask

    task automatic apb_reset(input real length_ns);
        presetn = 1'b0;
        #(length_ns);
        presetn = 1'b1;
    endtask

    task automatic wait_hit_ready(input string what);
        int wait_cycles = 0;
        while (hit_ready !== 1'b1 || !rst_n) begin
            @(negedge clk);
            if (++wait_cycles > 4000) begin
                fail($sformatf("%s: hit_ready not high %0d cycles after reset", what, wait_cycles));
                return;
            end
        end
        release_to_ready = cycles_since_release;
    endtask

    task automatic check_reset_values(input string what);
        apb_read_expect(ADDRESS_ID, ID_VALUE, what);
        apb_read_expect(ADDRESS_CONTROL, 32'h0, what);
        apb_read_expect(ADDRESS_OFFSET_U, 32'h0, what);
        apb_read_expect(ADDRESS_OFFSET_V, 32'h0, what);
        apb_read_expect(ADDRESS_OFFSET_Y, 32'h0, what);
        for (int index = 0; index < 6; index++)
            apb_read_expect(ADDRESS_COUNTER + 12'(4 * index), 32'h0, {what, " ", counter_names[index]});
    endtask

    task automatic power_on();
        rst_n = 1'b0;
        presetn = 1'b0;
        #(300.0);
        @(negedge clk);
        rst_n = 1'b1;
        partition_rst_n = 1'b1;
        @(negedge pclk);
        presetn = 1'b1;
        wait_hit_ready("power-on");
        $display("reset: hit_ready rose %0d cycles after rst_n release", release_to_ready);
    endtask

    // Workload
    task automatic backlog_figure(input string name, input string figure);
        real cycles_per_slice;
        play_case(name);
        if (first_point_cycle < 0 || last_point_cycle <= first_point_cycle) begin
            fail({name, " gave no throughput figure"});
        end else begin
            cycles_per_slice = real'(last_point_cycle - first_point_cycle) / 31.0;
            $display("workload: %s, 32 points from cycle %0d to %0d", name, first_point_cycle, last_point_cycle);
            $display("FIGURE %s %0.3f", figure, cycles_per_slice);
        end
    endtask

    task automatic test_workload();
        backlog_figure("workload_rate", "cycles_per_slice");
        backlog_figure("workload_sweep", "cycles_per_slice_sweep");
        play_case("workload_load");
    endtask

    // Random streams
    task automatic test_random();
        for (int part = 0; part < 4; part++) play_case($sformatf("random_%0d_%0d", seed, part));
    endtask

    // Partition boundaries and links
    task automatic test_boundaries();
        play_case("boundary_r1_partition1");
        play_case("boundary_r1_all");
        play_case("boundary_table_full");
        play_case("boundary_table_holes");
        play_case("boundary_random");
        play_case("boundary_links");
        play_case("boundary_r6_span");
        play_case("boundary_r6_fork");
        play_case("boundary_left_behind");
        play_case("boundary_table_order");
        play_case("boundary_m1_tolerance_off");
        play_case("boundary_m1_tolerance_on");
        play_case("boundary_m8_ends");
        play_case("boundary_stalled_neighbour");
    endtask

    // Ring rules
    task automatic test_ring();
        play_case("ring_r4_reuse");
        play_case("ring_reuse_stress");
        play_case("ring_r5_burst");
        play_case("ring_m2_resync");
        play_case("ring_resync_open");
        play_case("ring_jumps");
        play_case("ring_old_range");
    endtask

    // Marker to window latency
    task automatic test_latency();
        play_case("latency_merger_busy");
    endtask

    // Resync with words in flight
    // The generated case holds the old count up to the resync write, which
    // is made at once while words still wait inside the block. The slices
    // sent after the old count each hold one crossing at position 64 (U on
    // the wire, V one below), so each gives one isolated point, derived here.
    localparam int COUNTER_HITS    = 0;
    localparam int COUNTER_MARKERS = 3;

    localparam int RESYNC_STUCK_CYCLES = 100;
    localparam int RESYNC_WAIT_CYCLES  = 50000;
    localparam int RESYNC_FILL_LIMIT   = 64;
    localparam int RESYNC_NEW_SLICES   = 20;
    localparam int RESYNC_FILL_WIRE    = 100;
    localparam int RESYNC_FILL_CHARGE  = 3000;
    localparam logic [17:0] RESYNC_TICK_JUMP = 18'h20000 + 18'd1000;

    localparam int CODE_LOWER_BOUND[16] = '{0, 4, 8, 12, 16, 24, 32, 48, 64, 96, 128, 192, 256, 512, 1024, 2048};
    localparam int CODE_DECODED[16]     = '{2, 6, 10, 14, 20, 28, 40, 56, 80, 112, 160, 224, 384, 768, 1536, 3072};

    int resync_extra[6];
    longint offer_taken_cycle = 0;

    function automatic int decoded_charge(input int charge);
        int decoded = CODE_DECODED[0];
        for (int code = 0; code < 16; code++)
            if (charge >= CODE_LOWER_BOUND[code]) decoded = CODE_DECODED[code];
        return decoded;
    endfunction

    function automatic logic [63:0] lone_crossing_point(input logic [17:0] tick, input int collection_wire, input int charge);
        return {tick, 12'(16 * collection_wire), 11'(8 * (64 + 64)), 16'(decoded_charge(charge)), 4'd0, 3'b000};
    endfunction

    // Offer a word until it is taken or hit_ready has stayed low for the given cycles
    task automatic offer_word(input logic [39:0] word, input int stuck_cycles, output bit taken);
        int low_cycles = 0;
        taken = 1'b0;
        hit_valid = 1'b1;
        hit_data = word;
        while (low_cycles < stuck_cycles) begin
            if (hit_ready === 1'b1) begin
                @(posedge clk);
                taken = 1'b1;
                offer_taken_cycle = cycle;
                break;
            end
            low_cycles++;
            @(negedge clk);
        end
        if (taken) @(negedge clk);
        hit_valid = 1'b0;
    endtask

    // One crossing and its marker, counted as far as the block takes them
    task automatic lone_crossing_slice(input logic [17:0] tick, input int collection_wire, input int charge, input int stuck_cycles,
                                       output int taken_words);
        logic [39:0] words[4];
        bit taken;
        words[0] = {2'd0, 8'(collection_wire), tick, 12'd0};
        words[1] = {2'd1, 8'(collection_wire - 1), tick, 12'd0};
        words[2] = {2'd2, 8'(collection_wire), tick, 12'(charge)};
        words[3] = {2'd3, 8'd0, tick, 12'd0};
        taken_words = 0;
        for (int index = 0; index < 4; index++) begin
            offer_word(words[index], stuck_cycles, taken);
            if (!taken) return;
            taken_words++;
            if (index == 0) resync_extra[COUNTER_SLICES]++;
            if (index < 3) resync_extra[COUNTER_HITS]++;
            else resync_extra[COUNTER_MARKERS]++;
            if (index == 2) begin
                expected_points.push_back(lone_crossing_point(tick, collection_wire, charge));
                resync_extra[COUNTER_POINTS]++;
            end
        end
    endtask

    task automatic play_resync(input string name, input bit stalled);
        logic [95:0] event_word;
        logic [31:0] value;
        logic [17:0] last_tick = '0;
        logic [17:0] tick;
        bit   words_sent = 1'b0;
        bit   stuck = 1'b0;
        int   kind;
        int   fill_slices = 0;
        int   taken_words;
        int   old_total;
        int   new_total;
        int   wait_cycles = 0;
        longint taken_cycle = 0;
        longint written_cycle = 0;

        load_case(name);
        case_name = name;
        $display("case %s: start, %0d points of the old count expected", name, case_counters[COUNTER_POINTS]);
        read_counters(start_counters);
        expected_points.delete();
        for (int index = 0; index < case_counters[COUNTER_POINTS]; index++) expected_points.push_back(case_expected[index]);
        for (int index = 0; index < 6; index++) resync_extra[index] = 0;
        case_points_received = 0;
        checking = 1'b1;
        case_stuck = 1'b0;
        pace_mode = 0;
        ready_mode = READY_RANDOM;
        ready_base_mode = READY_RANDOM;
        ready_cycles_left = 0;
        @(negedge clk);

        // Old count, up to the resync write
        for (int index = 0; index < 8192 && !case_stuck; index++) begin
            event_word = case_events[index];
            kind = int'(event_word[95:92]);
            if (kind == KIND_END) break;
            case (kind)
                KIND_WORD: begin
                    send_word(event_word[39:0], pick_gap());
                    last_tick = event_word[29:12];
                    taken_cycle = cycle;
                    words_sent = 1'b1;
                end
                KIND_READY: begin
                    ready_mode = int'(event_word[35:32]);
                    ready_cycles_left = int'(event_word[31:0]);
                    if (ready_cycles_left == 0) ready_base_mode = ready_mode;
                end
                KIND_PACE: pace_mode = int'(event_word[31:0]);
                KIND_WRITE: begin
                    if (!words_sent) begin
                        drain_case(int'(event_word[91:76]), int'(event_word[75:60]));
                        apb_write_checked(event_word[59:48], event_word[31:0]);
                    end else begin
                        // Slices of one crossing until the port stays low
                        if (stalled) begin
                            tick = last_tick + 18'd1;
                            while (!stuck && fill_slices < RESYNC_FILL_LIMIT) begin
                                lone_crossing_slice(tick, RESYNC_FILL_WIRE, RESYNC_FILL_CHARGE, RESYNC_STUCK_CYCLES, taken_words);
                                if (taken_words > 0) begin
                                    last_tick = tick;
                                    taken_cycle = offer_taken_cycle;
                                end
                                stuck = taken_words < 4;
                                fill_slices++;
                                tick++;
                            end
                            if (!stuck) fail($sformatf("case %s: hit_ready never stayed low for %0d cycles in %0d slices",
                                                       name, RESYNC_STUCK_CYCLES, fill_slices));
                            $display("case %s: port stalled after %0d hits and %0d markers of %0d slices of one crossing, last tick taken %0d",
                                     name, resync_extra[COUNTER_HITS], resync_extra[COUNTER_MARKERS], fill_slices, last_tick);
                        end
                        apb_write_checked(event_word[59:48], event_word[31:0]);
                        written_cycle = cycle;
                        $display("case %s: resync written at cycle %0d, %0d cycles after the last word was taken", name,
                                 written_cycle, written_cycle - taken_cycle);
                        if (hit_ready !== 1'b0) fail($sformatf("case %s: hit_ready high as the resync write completed", name));
                        if (!stalled && written_cycle - taken_cycle > 100)
                            fail($sformatf("case %s: the resync came %0d cycles after the last hit, which may no longer wait",
                                           name, written_cycle - taken_cycle));
                    end
                end
                default: fail($sformatf("case %s: unexpected event %h", name, event_word));
            endcase
        end
        old_total = case_counters[COUNTER_POINTS] + resync_extra[COUNTER_POINTS];

        // New count, far enough from the last tick taken that it would be old against it
        ready_mode = READY_HIGH;
        ready_base_mode = READY_HIGH;
        ready_cycles_left = 0;
        tick = last_tick + 18'd1 + RESYNC_TICK_JUMP;
        $display("case %s: new count from tick %0d", name, tick);
        for (int index = 0; index < RESYNC_NEW_SLICES && !case_stuck; index++) begin
            lone_crossing_slice(tick + 18'(index), 100 + index, 200 + 190 * index, RESYNC_WAIT_CYCLES, taken_words);
            if (taken_words < 4) begin
                fail($sformatf("case %s: slice %0d of the new count not taken", name, index));
                case_stuck = 1'b1;
            end
        end
        new_total = case_counters[COUNTER_POINTS] + resync_extra[COUNTER_POINTS] - old_total;

        // Every point, once and in order
        while (expected_points.size() > 0) begin
            @(negedge clk);
            if (++wait_cycles > 20000) break;
        end
        if (expected_points.size() > 0)
            fail($sformatf("case %s: received %0d of %0d points, %0d of the %0d of the new count; next expected %s", name,
                           case_points_received, old_total + new_total,
                           case_points_received > old_total ? case_points_received - old_total : 0, new_total,
                           point_fields(expected_points[0])));
        repeat (200) @(negedge clk);

        // Counters
        for (int index = 0; index < 6; index++) begin
            apb_read_value(ADDRESS_COUNTER + 12'(4 * index), value);
            if (value - start_counters[index] !== case_counters[index] + 32'(resync_extra[index]))
                fail($sformatf("case %s: %s rose by %0d, expected %0d", name, counter_names[index], value - start_counters[index],
                               case_counters[index] + 32'(resync_extra[index])));
        end
        expected_points.delete();
        checking = 1'b0;
        ready_mode = READY_RANDOM;
        ready_base_mode = READY_RANDOM;
        cases_played++;
        $display("case %s: done, %0d points", name, case_points_received);
    endtask

    task automatic test_resync_in_flight();
        play_resync("resync_stalled", 1'b1);
        fork
            core_reset(CORE_RESET_NS);
            apb_reset(APB_RESET_NS);
        join
        wait_hit_ready("resync_in_flight");
        play_resync("resync_queued", 1'b0);
    endtask

    // Partition run
    // This run feeds the lone partition with windows and link rows, and
    // checks its run records directly.
    localparam int PARTITION_LINES   = 512;
    localparam int PARTITION_RECORDS = 8192;

    logic [1023:0] partition_lines[PARTITION_LINES];
    logic [23:0]   partition_records[PARTITION_RECORDS];
    string partition_case = "";
    bit    partition_active = 1'b0;
    int    partition_expected = 0;
    int    partition_received = 0;
    int    partition_ends = 0;
    int    partition_stall_left = 0;
    bit    partition_hold = 1'b0;

    function automatic string record_fields(input logic [22:0] record);
        if (record[22]) return "slice end";
        return $sformatf("wire %0d positions %0d to %0d low %b high %b", record[21:16], record[15:9], record[8:2],
                         record[1], record[0]);
    endfunction

    task automatic take_record(input logic [22:0] record);
        logic [23:0] expected;
        if (verbose) $display("record %h at cycle %0d", record, cycle);
        if (partition_received >= partition_expected) begin
            fail($sformatf("partition case %s: unexpected record %h (%s)", partition_case, record, record_fields(record)));
        end else begin
            expected = partition_records[partition_received];
            if (record !== expected[22:0])
                fail($sformatf("partition case %s: record %0d is %h (%s), expected %h (%s)", partition_case,
                               partition_received, record, record_fields(record), expected[22:0],
                               record_fields(expected[22:0])));
        end
        if (record[22]) partition_ends++;
        partition_received++;
    endtask

    // Drive run_ready and take each record at the falling edge before its
    // transfer. Draw random numbers only in this run, to keep the other runs'
    // sequences as they were.
    always @(negedge clk) begin
        if (!partition_active) begin
            partition_run_ready = 1'b0;
        end else begin
            if (partition_hold) begin
                partition_run_ready = 1'b0;
            end else if (partition_stall_left > 0) begin
                partition_stall_left--;
                partition_run_ready = 1'b0;
            end else begin
                partition_run_ready = $urandom_range(99) < 80;
            end
            if (partition_rst_n && partition_run_valid === 1'b1 && partition_run_ready)
                take_record(partition_run_data);
        end
    end

    task automatic wait_slice_ends(input int count);
        int wait_cycles = 0;
        while (partition_ends < count) begin
            @(negedge clk);
            if (++wait_cycles > 20000) begin
                fail($sformatf("partition case %s: %0d of %0d slices ended", partition_case, partition_ends, count));
                return;
            end
        end
    endtask

    // Wait for the records up to a given count. A capture slice ends with several end records.
    task automatic capture_drain(input int count);
        int wait_cycles = 0;
        while (partition_received < count) begin
            @(negedge clk);
            if (++wait_cycles > 20000) begin
                fail($sformatf("partition case %s: %0d of %0d records after a capture edge", partition_case,
                               partition_received, count));
                return;
            end
        end
    endtask

    task automatic play_partition(input string name);
        string stem = {"tests/cases/", name};
        logic [1023:0] line;
        int windows = 0;
        int wait_cycles;

        for (int index = 0; index < PARTITION_LINES; index++) partition_lines[index] = '0;
        for (int index = 0; index < PARTITION_RECORDS; index++) partition_records[index] = '1;
        $readmemh({stem, ".windows.hex"}, partition_lines);
        $readmemh({stem, ".runs.hex"}, partition_records);
        partition_expected = 0;
        while (partition_expected < PARTITION_RECORDS && !partition_records[partition_expected][23]) partition_expected++;
        partition_case = name;
        partition_received = 0;
        partition_ends = 0;
        partition_active = 1'b1;
        $display("partition case %s: start, %0d records expected", name, partition_expected);

        for (int index = 0; index < PARTITION_LINES && partition_lines[index][1023] === 1'b1; index++) begin
            line = partition_lines[index];

            // Reset with nothing in flight. Until the neighbours load, give
            // the links the inverse of the coming rows with the valid bit low,
            // which the partition must not use.
            if (line[982]) begin
                wait_slice_ends(windows);
                partition_low_in = {1'b0, ~line[573:446]};
                partition_high_in = {1'b0, ~line[701:574]};
                partition_rst_n = 1'b0;
                repeat (3) @(negedge clk);
                partition_rst_n = 1'b1;
                @(negedge clk);
            end

            // Keep the records of a capture slice in the queue until the capture edge
            if (line[983]) begin
                wait_slice_ends(windows);
                partition_hold = 1'b1;
            end

            // Offer the window for one cycle
            repeat (int'(line[973:966])) @(negedge clk);
            wait_cycles = 0;
            while (partition_window_ready !== 1'b1) begin
                @(negedge clk);
                if (++wait_cycles > 20000) begin
                    fail($sformatf("partition case %s: window %0d not taken", name, index));
                    partition_active = 1'b0;
                    return;
                end
            end
            partition_window_valid = 1'b1;
            partition_window_data = line[445:0];
            @(negedge clk);
            partition_window_valid = 1'b0;
            partition_stall_left = int'(line[981:974]);
            windows++;

            // Check the edge rows and load the neighbours' rows, one cycle
            // after the window as in the top. The row below may come later.
            @(negedge clk);
            if (partition_low_out !== {1'b1, line[829:702]})
                fail($sformatf("partition case %s: low_out of window %0d is %h, expected %h", name, index,
                               partition_low_out, {1'b1, line[829:702]}));
            if (partition_high_out !== {1'b1, line[957:830]})
                fail($sformatf("partition case %s: high_out of window %0d is %h, expected %h", name, index,
                               partition_high_out, {1'b1, line[957:830]}));
            partition_high_in = {1'b1, line[701:574]};
            repeat (int'(line[965:958])) @(negedge clk);
            partition_low_in = {1'b1, line[573:446]};

            // One capture edge once the slice is queued and the encoder idle: scan_mode high with
            // scan_en low opens every clock gate, so every queue entry takes the record register
            if (line[983]) begin
                repeat (100) @(negedge clk);
                partition_scan_mode = 1'b1;
                @(negedge clk);
                partition_scan_mode = 1'b0;
                partition_hold = 1'b0;
                capture_drain(int'(line[996:984]));
                partition_ends = windows;
                $display("partition case %s: capture edge after window %0d", name, index);
            end
        end

        // Wait for the records, then for stragglers
        wait_slice_ends(windows);
        repeat (100) @(negedge clk);
        if (partition_received != partition_expected)
            fail($sformatf("partition case %s: %0d records, expected %0d", name, partition_received, partition_expected));
        partition_active = 1'b0;
        cases_played++;
        $display("partition case %s: done, %0d windows, %0d records", name, windows, partition_received);
    endtask

    task automatic test_partition();
        play_partition("partition_flags");
        play_partition("partition_reset_links");
        play_partition("partition_capture");
    endtask

    // Random register reads that run until the traffic stops
    task automatic apb_noise();
        logic [31:0] value;
        bit slverr;
        bit aborted;
        logic [11:0] address;
        while (!abort_traffic) begin
            repeat ($urandom_range(12)) @(negedge pclk);
            if (abort_traffic) break;
            address = 12'(4 * $urandom_range(13));
            apb_lock_take();
            apb_transfer(1'b0, address, '0, value, slverr, aborted);
            apb_lock = 1'b0;
        end
    endtask

    // Traffic that a reset will cut: a case and register reads
    task automatic cut_traffic(input string name, input int cycles, input int stall, input bit core, input bit apb,
                               input real core_ns, input real apb_ns);
        abort_traffic = 1'b0;
        fork
            play_case(name);
            apb_noise();
            begin
                // Stall the point port first, so the merger holds points when the reset comes
                repeat (cycles) @(negedge clk);
                ready_mode = READY_LOW;
                ready_base_mode = READY_LOW;
                ready_cycles_left = 0;
                repeat (stall) @(negedge clk);
                #($urandom_range(12000) / 1000.0);
                abort_traffic = 1'b1;
                fork
                    if (core) core_reset(core_ns);
                    if (apb) apb_reset(apb_ns);
                join
            end
        join
        abort_traffic = 1'b0;
        apb_lock = 1'b0;
    endtask

    // Core reset
    task automatic test_core_reset();
        logic [31:0] value;
        logic [31:0] read_data;
        bit slverr;
        bit aborted;
        int length;
        int okay_count;
        int error_count;

        // rst_n alone in mid-traffic, then a fresh case
        for (int iteration = 0; iteration < 3; iteration++) begin
            case (iteration)
                0: cut_traffic("random_1_0", $urandom_range(4000, 1500), $urandom_range(600, 300), 1'b1, 1'b0,
                               CORE_RESET_NS + $urandom_range(200), 0.0);
                1: cut_traffic("ring_r5_burst", $urandom_range(1500, 800), $urandom_range(400, 200), 1'b1, 1'b0,
                               CORE_RESET_NS + $urandom_range(200), 0.0);
                default: cut_traffic("random_1_0", $urandom_range(1000, 700), $urandom_range(2500, 1500), 1'b1, 1'b0,
                                     CORE_RESET_NS + $urandom_range(200), 0.0);
            endcase
            wait_hit_ready("core reset in traffic");
            $display("core_reset: rst_n in traffic, hit_ready rose %0d cycles after release", release_to_ready);
            check_reset_values("after rst_n in traffic");
            play_case(iteration == 2 ? "short_1" : "short_0");
        end

        // An access while the core is in reset ends at once with apb_slverr and no effect
        apb_write_checked(ADDRESS_OFFSET_U, 32'h0A5);
        fork
            core_reset(CORE_RESET_NS + 600.0);
            begin
                #(250.0);
                apb_transfer(1'b1, ADDRESS_OFFSET_Y, 32'h077, read_data, slverr, aborted);
                if (!slverr) fail("write during core reset completed without apb_slverr");
                if (last_access_cycles != 2) fail($sformatf("access during core reset had %0d wait states", last_access_cycles - 2));
                apb_transfer(1'b0, ADDRESS_OFFSET_U, '0, read_data, slverr, aborted);
                if (!slverr) fail("read during core reset completed without apb_slverr");
            end
        join
        wait_hit_ready("access during reset");
        apb_read_expect(ADDRESS_OFFSET_Y, 32'h0, "write during core reset");
        apb_read_expect(ADDRESS_OFFSET_U, 32'h0, "core reset clears OFFSET_U");

        // A hit and an access in the first cycle after the reset ends
        for (int iteration = 0; iteration < 4; iteration++) begin
            #($urandom_range(40000) / 1000.0);
            core_reset(CORE_RESET_NS + $urandom_range(100));
            fork
                begin
                    hit_valid = 1'b1;
                    hit_data = {2'd3, 8'd0, 18'(1000 + iteration), 12'd0};
                    while (hit_ready !== 1'b1) @(negedge clk);
                    @(negedge clk);
                    hit_valid = 1'b0;
                end
                begin
                    if (iteration % 2 == 0) begin
                        apb_transfer(1'b1, ADDRESS_OFFSET_Y, 32'h007, read_data, slverr, aborted, 1'b1);
                    end else begin
                        apb_transfer(1'b0, ADDRESS_ID, '0, read_data, slverr, aborted, 1'b1);
                        if (!slverr && read_data !== ID_VALUE) fail($sformatf("ID read just after reset gave %h", read_data));
                    end
                end
            join
            wait_hit_ready("first cycle after reset");
            $display("core_reset: access in the first cycle after release: %s", slverr ? "apb_slverr" : "OKAY");
            if (iteration % 2 == 0) apb_read_expect(ADDRESS_OFFSET_Y, slverr ? 32'h0 : 32'h7, "write in the first cycle after reset");
            repeat (20) @(negedge clk);
            apb_read_expect(ADDRESS_COUNTER + 12'(4 * 3), 32'h1, "marker in the first cycle after reset");
            apb_read_expect(ADDRESS_COUNTER + 12'(4 * 0), 32'h0, "hits after reset");
        end

        // rst_n in each pclk cycle of a read and of a write
        apb_write_checked(ADDRESS_OFFSET_U, 32'h1A5);
        apb_read_value(ADDRESS_OFFSET_U, value);
        length = last_access_cycles;
        $display("core_reset: a register read takes %0d pclk cycles", length);
        for (int write = 0; write < 2; write++) begin
            okay_count = 0;
            error_count = 0;
            for (int step = 0; step < 2 * (length + 3); step++) begin
                apb_write_checked(ADDRESS_OFFSET_U, 32'h1A5);
                @(negedge pclk);
                fork
                    apb_transfer(write[0], ADDRESS_OFFSET_U, 32'h0C3, read_data, slverr, aborted, 1'b1);
                    begin
                        #((step / 2) * PCLK_NS + (step % 2 ? 27.0 : 4.0));
                        core_reset(CORE_RESET_NS);
                    end
                join
                if (aborted) fail("access aborted without presetn");
                if (!write[0] && !slverr && read_data !== 32'hFFFFFFA5)
                    fail($sformatf("read across rst_n in pclk cycle %0d: OKAY with %h, expected FFFFFFA5", step / 2, read_data));
                if (slverr) error_count++;
                else okay_count++;
                wait_hit_ready("R8");
                apb_read_expect(ADDRESS_OFFSET_U, 32'h0, $sformatf("OFFSET_U after rst_n in pclk cycle %0d", step / 2));
            end
            $display("core_reset: %s across rst_n: %0d OKAY, %0d apb_slverr", write ? "write" : "read", okay_count, error_count);
            if (okay_count == 0 || error_count == 0) fail("the rst_n sweep did not reach both outcomes");
        end
        play_case("short_2");
    endtask

    // APB reset
    task automatic test_apb_reset();
        logic [31:0] value;
        logic [31:0] read_data;
        bit slverr;
        bit aborted;
        int length;
        int old_count;
        int new_count;

        // presetn alone in mid-traffic, with accesses in flight
        for (int iteration = 0; iteration < 2; iteration++) begin
            abort_traffic = 1'b0;
            fork
                play_case(iteration == 0 ? "ring_r5_burst" : "short_2");
                begin
                    while (!case_body) @(negedge clk);
                    for (int pulse = 0; pulse < 3 && case_body; pulse++) begin
                        repeat ($urandom_range(600, 100)) @(negedge clk);
                        apb_lock_take();
                        fork
                            apb_transfer(1'b0, ADDRESS_ID, '0, read_data, slverr, aborted);
                            begin
                                #($urandom_range(200000) / 1000.0);
                                apb_reset(APB_RESET_NS + $urandom_range(100));
                            end
                        join
                        if (!aborted && (slverr || read_data !== ID_VALUE))
                            fail($sformatf("ID read around presetn: slverr %0d data %h", slverr, read_data));
                        apb_lock = 1'b0;
                        apb_read_expect(ADDRESS_ID, ID_VALUE, "first access after presetn");
                        $display("apb_reset: presetn pulse %0d in traffic at cycle %0d", pulse, cycle);
                    end
                end
            join
        end

        // presetn in each pclk cycle of a write leaves the old or the new value
        apb_write_checked(ADDRESS_OFFSET_V, 32'h055);
        apb_read_value(ADDRESS_OFFSET_V, value);
        length = last_access_cycles;
        old_count = 0;
        new_count = 0;
        for (int step = 0; step < 2 * (length + 3); step++) begin
            apb_write_checked(ADDRESS_OFFSET_V, 32'h055);
            @(negedge pclk);
            fork
                apb_transfer(1'b1, ADDRESS_OFFSET_V, 32'h1AA, read_data, slverr, aborted, 1'b1);
                begin
                    #((step / 2) * PCLK_NS + (step % 2 ? 31.0 : 6.0));
                    apb_reset(APB_RESET_NS);
                end
            join
            apb_read_value(ADDRESS_OFFSET_V, value);
            if (value === 32'h55) old_count++;
            else if (value === 32'hFFFFFFAA) new_count++;
            else fail($sformatf("OFFSET_V after presetn in pclk cycle %0d reads %h", step / 2, value));
            if (!aborted && !slverr && value !== 32'hFFFFFFAA)
                fail($sformatf("write completed before presetn in pclk cycle %0d but reads %h", step / 2, value));
            if (!aborted && slverr) fail("write ended with apb_slverr around presetn");
        end
        $display("apb_reset: write across presetn: %0d old, %0d new", old_count, new_count);
        if (old_count == 0 || new_count == 0) fail("the presetn sweep did not reach both outcomes");

        // An access in the first pclk cycle after presetn
        for (int iteration = 0; iteration < 4; iteration++) begin
            #($urandom_range(40000) / 1000.0);
            apb_reset(APB_RESET_NS + $urandom_range(60));
            if (iteration % 2 == 0) begin
                apb_transfer(1'b1, ADDRESS_OFFSET_Y, 32'(9'h1F0 + iteration), read_data, slverr, aborted, 1'b1);
            end else begin
                apb_transfer(1'b0, ADDRESS_ID, '0, read_data, slverr, aborted, 1'b1);
                if (read_data !== ID_VALUE) fail($sformatf("ID read just after presetn gave %h", read_data));
            end
            if (slverr || aborted) fail($sformatf("access just after presetn: slverr %0d aborted %0d", slverr, aborted));
            $display("apb_reset: access in the first pclk cycle after presetn took %0d cycles", last_access_cycles);
            if (iteration % 2 == 0) apb_read_expect(ADDRESS_OFFSET_Y, 32'hFFFFFFF0 + iteration, "write just after presetn");
        end
        apb_write_checked(ADDRESS_OFFSET_Y, 32'h0);
        play_case("short_1");
    endtask

    // Minimum reset lengths
    task automatic test_reset_min();
        logic [31:0] read_data;
        bit slverr;
        bit aborted;
        logic [31:0] value;
        int length;

        // rst_n alone, and both together, from a random start state
        for (int iteration = 0; iteration < 4; iteration++) begin
            bit apb = iteration >= 2;
            cut_traffic(iteration % 2 ? "random_2_1" : "random_2_0", $urandom_range(3000, 600), $urandom_range(600, 100),
                        1'b1, apb, CORE_RESET_NS, APB_RESET_NS);
            wait_hit_ready("minimum reset");
            $display("reset_min: %s at minimum length, hit_ready after %0d cycles",
                     apb ? "rst_n and presetn" : "rst_n", release_to_ready);
            check_reset_values(apb ? "both resets at minimum length" : "rst_n at minimum length");
            play_case(iteration % 2 ? "short_1" : "short_0");
        end

        // presetn alone at minimum length in mid-traffic
        abort_traffic = 1'b0;
        fork
            play_case("short_2");
            begin
                while (!case_body) @(negedge clk);
                repeat ($urandom_range(300, 50)) @(negedge clk);
                apb_lock_take();
                fork
                    apb_transfer(1'b0, ADDRESS_CONTROL, '0, read_data, slverr, aborted);
                    begin
                        #($urandom_range(120000) / 1000.0);
                        apb_reset(APB_RESET_NS);
                    end
                join
                apb_lock = 1'b0;
                apb_read_expect(ADDRESS_CONTROL, 32'h1, "CONTROL after presetn alone");
                $display("reset_min: presetn alone at minimum length in traffic");
            end
        join

        // Both resets in each pclk cycle of a transfer
        apb_read_value(ADDRESS_ID, value);
        length = last_access_cycles;
        for (int write = 0; write < 2; write++) begin
            for (int step = 0; step < length + 3; step++) begin
                apb_write_checked(ADDRESS_OFFSET_U, 32'h1A5);
                @(negedge pclk);
                fork
                    apb_transfer(write[0], ADDRESS_OFFSET_U, 32'h0C3, read_data, slverr, aborted, 1'b1);
                    begin
                        #(step * PCLK_NS + 13.0);
                        fork
                            core_reset(CORE_RESET_NS);
                            apb_reset(APB_RESET_NS);
                        join
                    end
                join
                if (!aborted && !write[0] && !slverr && read_data !== 32'hFFFFFFA5)
                    fail($sformatf("read across both resets: OKAY with %h", read_data));
                wait_hit_ready("both resets in a transfer");
                check_reset_values($sformatf("both resets in pclk cycle %0d of a %s", step, write ? "write" : "read"));
            end
        end
        $display("reset_min: both resets swept over %0d pclk cycles of a read and a write", length + 3);
        play_case("short_2");
    endtask

    // Register map
    task automatic expect_error(input bit write, input logic [11:0] address, input string what);
        logic [31:0] read_data;
        bit slverr;
        bit aborted;
        apb_lock_take();
        apb_transfer(write, address, 32'hFFFFFFFF, read_data, slverr, aborted);
        apb_lock = 1'b0;
        if (!slverr || aborted) fail($sformatf("%s %s %h: no apb_slverr", what, write ? "write to" : "read of", address));
    endtask

    task automatic check_registers(input logic [31:0] values[5], input string what);
        apb_read_expect(ADDRESS_ID, values[0], what);
        apb_read_expect(ADDRESS_CONTROL, values[1], what);
        apb_read_expect(ADDRESS_OFFSET_U, values[2], what);
        apb_read_expect(ADDRESS_OFFSET_V, values[3], what);
        apb_read_expect(ADDRESS_OFFSET_Y, values[4], what);
        for (int index = 0; index < 6; index++)
            apb_read_expect(ADDRESS_COUNTER + 12'(4 * index), 32'h0, {what, " ", counter_names[index]});
    endtask

    task automatic test_apb();
        logic [31:0] value;
        logic [31:0] read_data;
        logic [31:0] values[5];
        bit slverr;
        bit aborted;
        logic [11:0] registers[11] = '{12'h000, 12'h004, 12'h008, 12'h00C, 12'h010,
                                       12'h020, 12'h024, 12'h028, 12'h02C, 12'h030, 12'h034};
        logic [11:0] unused[14] = '{12'h014, 12'h018, 12'h01C, 12'h038, 12'h03C, 12'h040, 12'h044,
                                    12'h080, 12'h100, 12'h200, 12'h400, 12'h800, 12'hFFC, 12'h7F0};
        int reads = 0;
        int moving = 0;

        check_reset_values("power-on");

        // Identification and control
        expect_error(1'b1, ADDRESS_ID, "read-only");
        apb_read_expect(ADDRESS_ID, ID_VALUE, "ID after a write");
        apb_write_checked(ADDRESS_CONTROL, 32'h1);
        apb_read_expect(ADDRESS_CONTROL, 32'h1, "tolerance");
        apb_write_checked(ADDRESS_CONTROL, 32'hFFFFFFF9);
        apb_read_expect(ADDRESS_CONTROL, 32'h1, "CONTROL holds only its fields");
        apb_write_checked(ADDRESS_CONTROL, 32'h2);
        apb_read_expect(ADDRESS_CONTROL, 32'h0, "resync reads 0");
        apb_write_checked(ADDRESS_CONTROL, 32'h3);
        apb_read_expect(ADDRESS_CONTROL, 32'h1, "resync with tolerance");

        // Offsets, sign-extended
        for (int plane = 0; plane < 3; plane++) begin
            logic [11:0] address = ADDRESS_OFFSET_U + 12'(4 * plane);
            logic [31:0] written[6] = '{32'h0FF, 32'h100, 32'h1FF, 32'hFFFFFE01, 32'h00012345, 32'h0};
            logic [31:0] seen[6] = '{32'h000000FF, 32'hFFFFFF00, 32'hFFFFFFFF, 32'h00000001, 32'hFFFFFF45, 32'h0};
            for (int index = 0; index < 6; index++) begin
                apb_write_checked(address, written[index]);
                apb_read_expect(address, seen[index], $sformatf("offset %0d after writing %h", plane, written[index]));
            end
        end

        // Refuse read-only, unused and misaligned addresses without effect
        apb_write_checked(ADDRESS_CONTROL, 32'h1);
        apb_write_checked(ADDRESS_OFFSET_U, 32'h011);
        apb_write_checked(ADDRESS_OFFSET_V, 32'h1EE);
        apb_write_checked(ADDRESS_OFFSET_Y, 32'h005);
        values = '{ID_VALUE, 32'h1, 32'h11, 32'hFFFFFFEE, 32'h5};
        for (int index = 0; index < 6; index++) expect_error(1'b1, ADDRESS_COUNTER + 12'(4 * index), "read-only");
        for (int index = 0; index < 14; index++) begin
            expect_error(1'b0, unused[index], "unused");
            expect_error(1'b1, unused[index], "unused");
        end
        for (int index = 0; index < 11; index++) begin
            for (int low = 1; low < 4; low++) begin
                expect_error(1'b0, registers[index] + 12'(low), "misaligned");
                expect_error(1'b1, registers[index] + 12'(low), "misaligned");
            end
        end
        check_registers(values, "after refused writes");
        $display("apb: register map, sign extension and refused accesses checked");

        // Back-to-back transfers
        apb_lock_take();
        apb_transfer(1'b1, ADDRESS_OFFSET_U, 32'h033, read_data, slverr, aborted);
        apb_transfer(1'b0, ADDRESS_OFFSET_U, '0, read_data, slverr, aborted);
        if (read_data !== 32'h33 || slverr) fail($sformatf("back-to-back read of OFFSET_U gave %h", read_data));
        apb_transfer(1'b1, ADDRESS_OFFSET_V, 32'h144, read_data, slverr, aborted);
        apb_transfer(1'b0, ADDRESS_OFFSET_U, '0, read_data, slverr, aborted);
        if (read_data !== 32'h33 || slverr) fail($sformatf("back-to-back read of OFFSET_U gave %h", read_data));
        apb_transfer(1'b0, ADDRESS_OFFSET_V, '0, read_data, slverr, aborted);
        if (read_data !== 32'hFFFFFF44 || slverr) fail($sformatf("back-to-back read of OFFSET_V gave %h", read_data));
        apb_transfer(1'b0, 12'h018, '0, read_data, slverr, aborted);
        if (!slverr) fail("back-to-back read of an unused address gave no apb_slverr");
        apb_transfer(1'b1, ADDRESS_OFFSET_Y, 32'h1F0, read_data, slverr, aborted);
        apb_transfer(1'b1, ADDRESS_COUNTER, 32'h5, read_data, slverr, aborted);
        if (!slverr) fail("back-to-back write to a counter gave no apb_slverr");
        apb_transfer(1'b0, ADDRESS_OFFSET_Y, '0, read_data, slverr, aborted);
        if (read_data !== 32'hFFFFFFF0 || slverr) fail($sformatf("back-to-back read of OFFSET_Y gave %h", read_data));
        apb_transfer(1'b0, ADDRESS_ID, '0, read_data, slverr, aborted);
        if (read_data !== ID_VALUE || slverr) fail($sformatf("back-to-back read of ID gave %h", read_data));
        apb_lock = 1'b0;
        $display("apb: back-to-back transfers checked");

        // A counter read while it counts
        abort_traffic = 1'b0;
        fork
            play_case("apb_counting");
            begin
                while (!case_body) @(negedge clk);
                while (case_body) begin
                    longint lower;
                    longint upper;
                    apb_lock_take();
                    @(negedge pclk);
                    lower = points_history[2];
                    apb_transfer(1'b0, ADDRESS_COUNTER + 12'(4 * COUNTER_POINTS), '0, value, slverr, aborted, 1'b1);
                    upper = points_since_reset;
                    apb_lock = 1'b0;
                    reads++;
                    if (upper != lower) moving++;
                    if (slverr || longint'(value) < lower || longint'(value) > upper)
                        fail($sformatf("POINTS_SENT read %0d while counting from %0d to %0d", value, lower, upper));
                    repeat ($urandom_range(6)) @(negedge pclk);
                end
            end
        join
        $display("apb: %0d reads of POINTS_SENT while counting, %0d while it moved", reads, moving);
        if (moving == 0) fail("no counter read overlapped a count");
    endtask

    // Main sequence
    initial begin
        string known = " workload random boundaries ring latency resync_in_flight core_reset apb_reset reset_min apb partition ";
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));
        verbose = $test$plusargs("verbose");
        $display("hcm_tb: test %s, seed %0d", test_name, seed);

        power_on();
        case (test_name)
            "workload":   test_workload();
            "random":     test_random();
            "boundaries": test_boundaries();
            "ring":       test_ring();
            "latency":    test_latency();
            "resync_in_flight": test_resync_in_flight();
            "core_reset": test_core_reset();
            "apb_reset":  test_apb_reset();
            "reset_min":  test_reset_min();
            "apb":        test_apb();
            "partition":  test_partition();
            default:      fail($sformatf("unknown test %s (one of%s)", test_name, known));
        endcase

        $display("hcm_tb: %0d cases, %0d errors, %0d cycles", cases_played, errors, cycle);
        if (errors == 0) $display("BENCH PASS");
        else $display("BENCH FAIL: %0d errors", errors);
        $finish;
    end

endmodule
