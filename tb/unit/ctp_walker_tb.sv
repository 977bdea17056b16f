// ============================================================================
// ctp_walker_tb.sv  Unit testbench of the walker
// ============================================================================

module ctp_walker_tb;

    localparam int DEMAND     = 0;
    localparam int PREFETCH   = 1;
    localparam int INVALIDATE = 2;
    localparam int WANTED     = 3;

    // ------------------------------------------------------------------------
    // Device under test
    // ------------------------------------------------------------------------

    logic             clk = 1'b0;
    logic             rst_n = 1'b0;
    logic [3:0]       miss_valid = '0;
    logic [3:0][1:0]  miss_kind = '0;
    logic [3:0][33:0] miss_addr = '0;
    logic [3:0][2:0]  miss_credit;
    logic [3:0]       fill_valid;
    logic             fill_kind;
    logic [33:0]      fill_addr;
    logic [1:0]       fill_beat;
    logic [63:0]      fill_data;
    logic [3:0]       fill_credit = '0;
    logic             fab_req_valid;
    logic             fab_req_ready = 1'b1;
    logic [33:0]      fab_req_addr;
    logic [4:0]       fab_req_id;
    logic             fab_rsp_valid = 1'b0;
    logic             fab_rsp_ready;
    logic [63:0]      fab_rsp_data = '0;
    logic [4:0]       fab_rsp_id = '0;
    logic             fab_rsp_last = 1'b0;
    logic [5:0]       cfg_demand_reserve = 6'd8;
    logic [15:0]      cfg_age_interval = 16'd64;
    logic [5:0]       status_free;
    logic             status_idle;
    logic             bist_drain = 1'b0;
    logic             bist_start = 1'b0;
    logic             bist_done;
    logic [1:0]       bist_fail;
    logic             scan_en = 1'b0;

    always #1 clk = ~clk;

    ctp_walker u_dut (.*);

    // ------------------------------------------------------------------------
    // Bookkeeping
    // ------------------------------------------------------------------------

    int failures = 0;
    int checks = 0;
    int cycle = 0;
    int reset_cycle = 0;

    task automatic check(input bit condition, input string message);
        checks++;
        if (!condition) begin
            failures++;
            $display("FAIL at cycle %0d: %s", cycle, message);
        end
    endtask

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // ------------------------------------------------------------------------
    // Miss links: one message per partition per cycle, within credits
    // ------------------------------------------------------------------------

    typedef struct packed {
        logic [1:0]  kind;
        logic [33:0] addr;
    } message_t;

    message_t  to_send [4][$];
    int        miss_credits [4][3];
    int        sent_count = 0;

    int asked [4][logic [33:0]];

    task automatic send(input int p, input int k, input logic [33:0] a);
        message_t m;
        if (k == DEMAND || k == PREFETCH) begin
            if (!asked[p].exists(a)) begin
                asked[p][a] = 0;
            end
            asked[p][a]++;
        end
        m.kind = 2'(k);
        m.addr = a;
        to_send[p].push_back(m);
    endtask

    always @(negedge clk) begin
        for (int p = 0; p < 4; p++) begin
            miss_valid[p] <= 1'b0;
            // A wanted message takes no credit
            if (rst_n && to_send[p].size() > 0 && (to_send[p][0].kind == WANTED || miss_credits[p][to_send[p][0].kind] > 0)) begin
                message_t m;
                m = to_send[p].pop_front();
                miss_valid[p] <= 1'b1;
                miss_kind[p] <= m.kind;
                miss_addr[p] <= m.addr;
                if (m.kind != WANTED) begin
                    miss_credits[p][m.kind]--;
                end
                sent_count++;
            end
        end
    end

    always @(posedge clk) begin
        if (rst_n) begin
            for (int p = 0; p < 4; p++) begin
                for (int k = 0; k < 3; k++) begin
                    if (miss_credit[p][k]) begin
                        miss_credits[p][k]++;
                        check(miss_credits[p][k] <= 4, "miss credit above 4");
                    end
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Fabric model
    // ------------------------------------------------------------------------

    typedef struct packed {
        logic [4:0]  id;
        logic [63:0] data;
        logic        last;
    } beat_t;

    logic [33:0] outstanding_addr [32];
    int          outstanding_serial [32];
    bit          outstanding [32];
    int          serial = 0;
    int          request_count = 0;
    int          last_request_cycle = 0;
    int          first_request_cycle = -1;
    logic [33:0] last_request_addr;
    int          last_request_id;
    bit          auto_respond = 1'b0;
    bit          random_ready = 1'b0;
    beat_t       beats [$];
    int          fetched [logic [33:0]];
    int          delivered [logic [33:0]];

    function automatic logic [63:0] beat_data(input int s, input logic [33:0] a, input int b);
        return {16'(s), 12'hc7e, a, 2'(b)};
    endfunction

    task automatic respond(input int id);
        beat_t b;
        for (int i = 0; i < 4; i++) begin
            b.id = 5'(id);
            b.data = beat_data(outstanding_serial[id], outstanding_addr[id], i);
            b.last = i == 3;
            beats.push_back(b);
        end
    endtask

    task automatic respond_interleaved(input int id_a, input int id_b);
        beat_t b;
        for (int i = 0; i < 4; i++) begin
            b.id = 5'(id_a);
            b.data = beat_data(outstanding_serial[id_a], outstanding_addr[id_a], i);
            b.last = i == 3;
            beats.push_back(b);
            b.id = 5'(id_b);
            b.data = beat_data(outstanding_serial[id_b], outstanding_addr[id_b], i);
            b.last = i == 3;
            beats.push_back(b);
        end
    endtask

    // Requests, with the hold-back rule checked at each one
    always @(posedge clk) begin
        if (rst_n && fab_req_valid && fab_req_ready) begin
            check(!outstanding[fab_req_id], "request id reused while outstanding");
            if (!fetched.exists(fab_req_addr)) begin
                fetched[fab_req_addr] = 0;
                delivered[fab_req_addr] = 0;
            end
            check(bist_drain || fetched[fab_req_addr] == delivered[fab_req_addr], "fetch sent ahead of the delivery of the older fetch of its line");
            fetched[fab_req_addr]++;
            outstanding[fab_req_id] = 1'b1;
            outstanding_addr[fab_req_id] = fab_req_addr;
            outstanding_serial[fab_req_id] = serial;
            serial++;
            request_count++;
            last_request_cycle = cycle;
            last_request_addr = fab_req_addr;
            last_request_id = int'(fab_req_id);
            if (first_request_cycle < 0) begin
                first_request_cycle = cycle;
            end
            if (auto_respond) begin
                respond(int'(fab_req_id));
            end
        end
    end

    always @(negedge clk) begin
        fab_req_ready <= random_ready ? 1'($urandom_range(0, 1)) : 1'b1;
        fab_rsp_valid <= 1'b0;
        if (beats.size() > 0) begin
            beat_t b;
            b = beats.pop_front();
            fab_rsp_valid <= 1'b1;
            fab_rsp_id <= b.id;
            fab_rsp_data <= b.data;
            fab_rsp_last <= b.last;
            if (b.last) begin
                outstanding[b.id] = 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (rst_n && fab_rsp_valid) begin
            check(fab_rsp_ready, "response beat offered while fab_rsp_ready is low");
        end
    end

    // ------------------------------------------------------------------------
    // Fill bus monitor and credit return
    // ------------------------------------------------------------------------

    typedef struct {
        int          kind;
        logic [33:0] addr;
        int          serial;
        logic [3:0]  valid;
        int          cycle;
    } fill_t;

    fill_t       received [4][$];
    int          expect_beat [4];
    logic [33:0] line_addr [4];
    int          line_serial [4];
    int          fill_credits [4];
    int          credits_owed [4];
    bit          credit_hold [4];
    bit          fast_credit = 1'b0;
    int          first_fill_cycle = -1;
    int          last_fill_cycle = 0;

    always @(posedge clk) begin
        if (rst_n) begin
            for (int p = 0; p < 4; p++) begin
                if (!fill_valid[p]) begin
                    check(expect_beat[p] == 0, $sformatf("gap inside a line to partition %0d", p));
                    expect_beat[p] = 0;
                end else if (fill_kind) begin
                    fill_t f;
                    check(expect_beat[p] == 0, "cancel inside a line");
                    if (expect_beat[p] == 0) begin
                        fill_credits[p]--;
                        check(fill_credits[p] >= 0, $sformatf("cancel to partition %0d without a credit", p));
                    end
                    f.kind = 1;
                    f.addr = fill_addr;
                    f.serial = -1;
                    f.valid = fill_valid;
                    f.cycle = cycle;
                    received[p].push_back(f);
                    credits_owed[p]++;
                end else begin
                    check(int'(fill_beat) == expect_beat[p], $sformatf("beat %0d to partition %0d, expected %0d", fill_beat, p, expect_beat[p]));
                    check(fill_data[35:2] == fill_addr, "beat data of another line");
                    check(int'(fill_data[1:0]) == int'(fill_beat), "beat data of another beat");
                    if (fill_beat == 2'd0) begin
                        fill_credits[p]--;
                        check(fill_credits[p] >= 0, $sformatf("line to partition %0d without a credit", p));
                        line_addr[p] = fill_addr;
                        line_serial[p] = int'(fill_data[63:48]);
                    end else begin
                        check(fill_addr == line_addr[p], "address changed inside a line");
                        check(int'(fill_data[63:48]) == line_serial[p], "beats of two fetches in one line");
                    end
                    expect_beat[p] = (int'(fill_beat) + 1) % 4;
                    if (fill_beat == 2'd3) begin
                        fill_t f;
                        f.kind = 0;
                        f.addr = fill_addr;
                        f.serial = line_serial[p];
                        f.valid = fill_valid;
                        f.cycle = cycle;
                        received[p].push_back(f);
                        credits_owed[p]++;
                    end
                end
            end
            if ((|fill_valid) && !fill_kind && fill_beat == 2'd3) begin
                delivered[fill_addr]++;
            end
            if (|fill_valid) begin
                if (first_fill_cycle < 0) begin
                    first_fill_cycle = cycle;
                end
                last_fill_cycle = cycle;
            end
        end
    end

    always @(negedge clk) begin
        for (int p = 0; p < 4; p++) begin
            fill_credit[p] <= 1'b0;
            if (rst_n && !credit_hold[p] && credits_owed[p] > 0 && (fast_credit || $urandom_range(0, 2) == 0)) begin
                fill_credit[p] <= 1'b1;
                credits_owed[p]--;
                fill_credits[p]++;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Helpers
    // ------------------------------------------------------------------------

    task automatic wait_cycles(input int n);
        repeat (n) @(posedge clk);
    endtask

    task automatic clear_logs();
        for (int p = 0; p < 4; p++) begin
            received[p].delete();
            asked[p].delete();
        end
    endtask

    task automatic apply_reset();
        @(negedge clk);
        rst_n = 1'b0;
        wait_cycles(8);
        @(negedge clk);
        for (int p = 0; p < 4; p++) begin
            to_send[p].delete();
            expect_beat[p] = 0;
            fill_credits[p] = 2;
            credits_owed[p] = 0;
            credit_hold[p] = 1'b0;
            for (int k = 0; k < 3; k++) begin
                miss_credits[p][k] = 4;
            end
        end
        for (int i = 0; i < 32; i++) begin
            outstanding[i] = 1'b0;
        end
        fetched.delete();
        delivered.delete();
        clear_logs();
        first_request_cycle = -1;
        rst_n = 1'b1;
        reset_cycle = cycle;
    endtask

    // Idle must hold for a few cycles, because status_idle trails the link registers.
    task automatic wait_idle(input int limit);
        int n = 0;
        int quiet = 0;
        while (quiet < 6 && n < limit) begin
            @(posedge clk);
            n++;
            if (status_idle && beats.size() == 0 && miss_valid == 4'd0 && fill_credit == 4'd0 && !fab_rsp_valid) begin
                quiet++;
            end else begin
                quiet = 0;
            end
            for (int p = 0; p < 4; p++) begin
                if (to_send[p].size() > 0 || credits_owed[p] > 0) begin
                    quiet = 0;
                end
            end
        end
        check(n < limit, "walker did not become idle");
    endtask

    task automatic wait_requests(input int target, input int limit);
        int n = 0;
        while (request_count < target && n < limit) begin
            @(posedge clk);
            n++;
        end
        check(request_count >= target, $sformatf("expected %0d fabric requests, saw %0d", target, request_count));
    endtask

    function automatic int find_id(input logic [33:0] a);
        for (int i = 0; i < 32; i++) begin
            if (outstanding[i] && outstanding_addr[i] == a) begin
                return i;
            end
        end
        return -1;
    endfunction

    function automatic int count_lines(input int p, input int kind, input logic [33:0] a);
        int n = 0;
        for (int i = 0; i < received[p].size(); i++) begin
            if (received[p][i].kind == kind && received[p][i].addr == a) begin
                n++;
            end
        end
        return n;
    endfunction

    function automatic int serial_of(input int p, input logic [33:0] a, input int nth);
        int n = 0;
        for (int i = 0; i < received[p].size(); i++) begin
            if (received[p][i].kind == 0 && received[p][i].addr == a) begin
                if (n == nth) begin
                    return received[p][i].serial;
                end
                n++;
            end
        end
        return -1;
    endfunction

    task automatic pass_window();
        wait_cycles(646 - (cycle - reset_cycle));
    endtask

    // ------------------------------------------------------------------------
    // Tests
    // ------------------------------------------------------------------------

    task automatic test_discard_window();
        int id;
        int start;
        $display("test: discard window after reset");
        auto_respond = 1'b0;
        send(0, DEMAND, 34'h1000_0000);
        wait_requests(request_count + 1, 200);
        id = last_request_id;
        apply_reset();
        start = cycle;
        wait_cycles(2);
        check(fab_rsp_ready, "fab_rsp_ready low after reset");
        respond(id);
        send(1, DEMAND, 34'h1000_0040);
        wait_cycles(600);
        check(first_request_cycle < 0, "request sent inside the discard window");
        check(received[0].size() == 0 && received[1].size() == 0, "fill sent from a discarded response");
        wait_requests(request_count + 1, 200);
        check(first_request_cycle - start >= 640, $sformatf("first request %0d cycles after reset", first_request_cycle - start));
        check(last_request_addr == 34'h1000_0040, "wrong line requested after reset");
        respond(last_request_id);
        wait_idle(200);
        check(count_lines(1, 0, 34'h1000_0040) == 1, "line after the window not delivered");
        check(received[0].size() == 0, "fill to a partition that had no miss after reset");
    endtask

    task automatic test_merge();
        int id;
        logic [33:0] a;
        $display("test: merges across partitions");
        clear_logs();
        auto_respond = 1'b0;
        a = 34'h1234_5678;
        send(0, DEMAND, a);
        wait_requests(request_count + 1, 100);
        id = find_id(a);
        send(1, DEMAND, a);
        send(2, PREFETCH, a);
        wait_cycles(30);
        check(fetched[a] == 1, "merged misses sent a second fetch");
        check(status_free == 6'd31, "merge took a second entry");
        respond(id);
        wait_idle(200);
        for (int p = 0; p < 3; p++) begin
            check(count_lines(p, 0, a) == 1, $sformatf("merged line missing at partition %0d", p));
            check(received[p].size() > 0 && received[p][0].valid == 4'b0111, "merged line not sent to all partitions at once");
        end
        check(count_lines(3, 0, a) == 0, "line sent to a partition without a miss");
    endtask

    task automatic test_invalidate_between();
        int id;
        logic [33:0] a;
        int earlier;
        $display("test: invalidate between a fetch and a second miss");
        clear_logs();
        auto_respond = 1'b0;
        a = 34'h2000_1234;
        send(0, DEMAND, a);
        wait_requests(request_count + 1, 100);
        id = find_id(a);
        send(1, INVALIDATE, a);
        send(1, DEMAND, a);
        send(2, DEMAND, a);
        wait_cycles(40);
        check(fetched[a] == 1, "second fetch sent ahead of the delivery of the first");
        check(status_free == 6'd30, "second miss merged across the invalidate");
        earlier = request_count;
        respond(id);
        wait_requests(earlier + 1, 100);
        check(last_request_addr == a, "second fetch is of another line");
        respond(last_request_id);
        wait_idle(200);
        check(count_lines(0, 0, a) == 1, "first fill missing");
        check(count_lines(1, 0, a) == 1, "second fill missing at the invalidating partition");
        check(count_lines(2, 0, a) == 1, "second fill missing at the merged partition");
        check(serial_of(0, a, 0) < serial_of(1, a, 0), "partition 1 got the fetch older than its invalidate");
        check(serial_of(1, a, 0) == serial_of(2, a, 0), "miss after the invalidate did not merge into the new fetch");
        check(received[0][0].cycle < received[1][0].cycle, "fills out of allocation order");
    endtask

    task automatic test_out_of_order();
        int ids [4];
        logic [33:0] lines [4];
        $display("test: out-of-order responses with interleaved beats");
        clear_logs();
        auto_respond = 1'b0;
        for (int i = 0; i < 4; i++) begin
            lines[i] = 34'h3000_0000 + 34'(i * 8 + 1);
            send(i, DEMAND, lines[i]);
        end
        wait_requests(request_count + 4, 100);
        for (int i = 0; i < 4; i++) begin
            ids[i] = find_id(lines[i]);
            check(ids[i] >= 0, "line not requested");
        end
        respond_interleaved(ids[3], ids[1]);
        respond_interleaved(ids[2], ids[0]);
        wait_idle(200);
        for (int i = 0; i < 4; i++) begin
            check(count_lines(i, 0, lines[i]) == 1, $sformatf("line %0d not delivered", i));
        end
    endtask

    task automatic test_reserve();
        int earlier;
        logic [33:0] a;
        $display("test: prefetch reserve against a flood");
        clear_logs();
        auto_respond = 1'b0;
        cfg_demand_reserve = 6'd8;
        for (int i = 0; i < 40; i++) begin
            send(0, PREFETCH, 34'h4000_0000 + 34'(i * 8));
        end
        wait_cycles(150);
        check(status_free == 6'd8, $sformatf("prefetches left %0d entries free, expected 8", status_free));
        check(to_send[0].size() > 0 || u_dut.pending[0][1], "prefetch flood did not back up");
        earlier = request_count;
        for (int i = 0; i < 6; i++) begin
            send(1 + i % 3, DEMAND, 34'h5000_0000 + 34'(i * 8));
        end
        wait_cycles(60);
        check(request_count - earlier == 6, $sformatf("%0d demand fetches sent during the flood, expected 6", request_count - earlier));
        check(status_free == 6'd2, "demand misses did not take reserved entries");
        auto_respond = 1'b1;
        for (int i = 0; i < 32; i++) begin
            if (outstanding[i]) begin
                respond(i);
            end
        end
        wait_idle(3000);
        for (int i = 0; i < 40; i++) begin
            a = 34'h4000_0000 + 34'(i * 8);
            check(count_lines(0, 0, a) == 1, "flooded prefetch not delivered");
        end
        auto_respond = 1'b0;
    endtask

    task automatic test_filter();
        logic [33:0] base;
        logic [33:0] other;
        int earlier;
        $display("test: prefetch filter per partition");
        clear_logs();
        auto_respond = 1'b1;
        base = 34'h6000_0a00;
        for (int i = 0; i < 8; i++) begin
            send(0, PREFETCH, base + 34'(i));
        end
        wait_idle(500);
        for (int i = 0; i < 8; i++) begin
            check(count_lines(0, 0, base + 34'(i)) == 1, "region prefetch not delivered");
        end
        earlier = request_count;
        send(0, PREFETCH, base + 34'd3);
        wait_idle(200);
        check(request_count == earlier, "filtered prefetch was fetched");
        check(count_lines(0, 1, base + 34'd3) == 1, "filtered prefetch got no cancel");
        earlier = request_count;
        send(1, PREFETCH, base + 34'd3);
        wait_idle(200);
        check(request_count == earlier + 1, "prefetch of another partition was filtered");
        check(count_lines(1, 0, base + 34'd3) == 1, "prefetch of another partition not delivered");
        other = base + 34'h800;
        send(0, PREFETCH, other + 34'd2);
        wait_idle(200);
        check(count_lines(0, 0, other + 34'd2) == 1, "prefetch of another region with the same index was filtered");
        cfg_age_interval = 16'd1;
        wait_cycles(600);
        earlier = request_count;
        send(0, PREFETCH, base + 34'd4);
        wait_idle(200);
        check(request_count == earlier + 1, "prefetch filtered after the epoch advanced");
        cfg_age_interval = 16'd64;
        auto_respond = 1'b0;
    endtask

    task automatic test_cancel_order();
        logic [33:0] base;
        int id;
        $display("test: cancel ordered behind an older entry of its line");
        clear_logs();
        auto_respond = 1'b0;
        base = 34'h7000_0100;
        auto_respond = 1'b1;
        for (int i = 0; i < 8; i++) begin
            send(2, PREFETCH, base + 34'(i));
        end
        wait_idle(300);
        auto_respond = 1'b0;
        send(3, DEMAND, base + 34'd5);
        wait_requests(request_count + 1, 100);
        id = last_request_id;
        send(3, INVALIDATE, base + 34'd5);
        wait_cycles(10);
        send(2, PREFETCH, base + 34'd5);
        wait_cycles(40);
        check(count_lines(2, 1, base + 34'd5) == 0, "cancel overtook the older fetch of its line");
        respond(id);
        wait_idle(200);
        check(count_lines(2, 1, base + 34'd5) == 1, "cancel missing");
        check(count_lines(3, 0, base + 34'd5) == 1, "older line missing");
    endtask

    task automatic test_credits();
        logic [33:0] a;
        $display("test: fill credit back-pressure");
        clear_logs();
        auto_respond = 1'b1;
        random_ready = 1'b1;
        credit_hold[3] = 1'b1;
        for (int i = 0; i < 5; i++) begin
            send(3, DEMAND, 34'h8000_0000 + 34'(i * 8));
        end
        wait_cycles(200);
        check(received[3].size() == 2, $sformatf("%0d lines sent to a partition with 2 credits", received[3].size()));
        a = 34'h8000_1000;
        send(0, DEMAND, a);
        send(3, DEMAND, 34'h8000_2000);
        send(0, DEMAND, 34'h8000_2000);
        wait_cycles(100);
        check(count_lines(0, 0, a) == 1, "fill bus blocked by a partition without credits");
        check(count_lines(0, 0, 34'h8000_2000) == 0, "line sent to partitions without waiting for every credit");
        credit_hold[3] = 1'b0;
        wait_idle(500);
        for (int i = 0; i < 5; i++) begin
            check(count_lines(3, 0, 34'h8000_0000 + 34'(i * 8)) >= 1, "held line lost");
        end
        check(count_lines(0, 0, 34'h8000_2000) == 1, "merged line lost at partition 0");
        check(count_lines(3, 0, 34'h8000_2000) == 1, "merged line lost at partition 3");
        random_ready = 1'b0;
        auto_respond = 1'b0;
    endtask

    task automatic test_random();
        logic [33:0] a;
        int k;
        $display("test: random traffic");
        clear_logs();
        auto_respond = 1'b1;
        random_ready = 1'b1;
        for (int i = 0; i < 400; i++) begin
            a = 34'h9000_0000 + 34'($urandom_range(0, 23));
            k = $urandom_range(0, 5);
            send($urandom_range(0, 3), k < 3 ? DEMAND : (k < 5 ? PREFETCH : INVALIDATE), a);
            if ($urandom_range(0, 3) == 0) begin
                wait_cycles(1);
            end
            for (int p = 0; p < 4; p++) begin
                credit_hold[p] = $urandom_range(0, 9) == 0;
            end
        end
        for (int p = 0; p < 4; p++) begin
            credit_hold[p] = 1'b0;
        end
        wait_idle(20000);
        check(status_free == 6'd32, "entries left in use");
        for (int p = 0; p < 4; p++) begin
            logic [33:0] line;
            if (asked[p].first(line) != 0) begin
                do begin
                    check(count_lines(p, 0, line) + count_lines(p, 1, line) == asked[p][line], $sformatf("partition %0d line %h: %0d misses, %0d fills", p, line, asked[p][line], count_lines(p, 0, line) + count_lines(p, 1, line)));
                end while (asked[p].next(line) != 0);
            end
        end
        random_ready = 1'b0;
        auto_respond = 1'b0;
    endtask

    task automatic test_full_rate();
        int lines;
        int span;
        $display("test: fill rate with every partition missing");
        clear_logs();
        auto_respond = 1'b1;
        fast_credit = 1'b1;
        first_fill_cycle = -1;
        for (int i = 0; i < 32; i++) begin
            for (int p = 0; p < 4; p++) begin
                send(p, DEMAND, 34'ha000_0000 + 34'(p * 4096 + i * 8));
            end
        end
        wait_idle(2000);
        lines = 0;
        for (int p = 0; p < 4; p++) begin
            lines += received[p].size();
        end
        span = last_fill_cycle - first_fill_cycle + 1;
        check(lines == 128, "lines lost at full rate");
        $display("FIGURE walker_lines_per_kcycle %0d", lines * 1000 / span);
        check(lines * 1000 / span >= 240, "fill bus below one line every 4 cycles plus 4%");
        fast_credit = 1'b0;
        auto_respond = 1'b0;
    endtask

    task automatic test_wanted();
        logic [33:0] base;
        int earlier;
        $display("test: wanted prefetch past a full reserve");
        clear_logs();
        auto_respond = 1'b0;
        cfg_demand_reserve = 6'd32;
        base = 34'h0b00_0100;
        earlier = request_count;
        for (int i = 0; i < 3; i++) begin
            send(1, PREFETCH, base + 34'(i));
        end
        wait_cycles(60);
        check(request_count == earlier, "prefetch fetched with DEMAND_RESERVE 32");
        send(1, WANTED, base + 34'd1);
        wait_cycles(40);
        check(request_count == earlier + 1, $sformatf("%0d prefetches fetched after the wanted message, expected only the wanted one", request_count - earlier));
        check(fetched.exists(base + 34'd1), "wanted prefetch behind an older one not fetched");
        check(miss_credits[1][DEMAND] == 4, "wanted message took a demand credit");
        auto_respond = 1'b1;
        for (int i = 0; i < 32; i++) begin
            if (outstanding[i]) begin
                respond(i);
            end
        end
        send(1, WANTED, base + 34'd2);
        wait_cycles(40);
        check(fetched.exists(base + 34'd2), "second wanted prefetch not fetched");
        check(fetched.exists(base + 34'd0) == 0, "prefetch ahead of the wanted ones fetched with DEMAND_RESERVE 32");
        send(1, PREFETCH, base + 34'd3);
        wait_cycles(100);
        check(fetched.exists(base + 34'd3) == 0, "prefetch after the wanted ones fetched with DEMAND_RESERVE 32");
        check(fetched.exists(base + 34'd0) == 0, "prefetch ahead of the wanted ones fetched with DEMAND_RESERVE 32");
        bist_drain = 1'b1;
        wait_idle(300);
        bist_drain = 1'b0;
        for (int i = 0; i < 4; i++) begin
            check(count_lines(1, 0, base + 34'(i)) == 1, $sformatf("prefetch %0d not delivered", i));
        end
        cfg_demand_reserve = 6'd8;
        auto_respond = 1'b0;
    endtask

    task automatic test_drain_chain();
        logic [33:0] a;
        int ids [3];
        $display("test: chain of one line fetched at once in the BIST drain");
        clear_logs();
        auto_respond = 1'b0;
        a = 34'h0c00_2000;
        send(0, DEMAND, a);
        wait_requests(request_count + 1, 100);
        ids[0] = last_request_id;
        send(1, INVALIDATE, a);
        send(1, DEMAND, a);
        wait_cycles(10);
        send(2, INVALIDATE, a);
        send(2, DEMAND, a);
        wait_cycles(40);
        check(fetched[a] == 1, "held entry fetched outside the drain");
        bist_drain = 1'b1;
        wait_requests(request_count + 2, 100);
        check(fetched[a] == 3, "held entries not fetched in the drain");
        for (int i = 0; i < 32; i++) begin
            if (outstanding[i] && i != ids[0]) begin
                respond(i);
            end
        end
        wait_cycles(60);
        check(received[1].size() == 0 && received[2].size() == 0, "fill overtook the older entry of its line");
        respond(ids[0]);
        wait_idle(300);
        bist_drain = 1'b0;
        for (int p = 0; p < 3; p++) begin
            check(count_lines(p, 0, a) == 1, $sformatf("fill missing at partition %0d", p));
        end
        check(received[0][0].cycle < received[1][0].cycle && received[1][0].cycle < received[2][0].cycle, "fills out of allocation order");
        check(serial_of(0, a, 0) < serial_of(1, a, 0) && serial_of(0, a, 0) < serial_of(2, a, 0), "first entry filled from a later fetch");
        check(serial_of(1, a, 0) != serial_of(2, a, 0), "two entries filled from one fetch");
    endtask

    task automatic test_bist();
        int n = 0;
        $display("test: memory BIST of the filter and fill buffer");
        @(negedge clk);
        bist_start = 1'b1;
        @(negedge clk);
        bist_start = 1'b0;
        while (!bist_done && n < 10000) begin
            @(posedge clk);
            n++;
        end
        check(bist_done, "BIST did not finish");
        check(bist_fail == 2'b00, "BIST failed on a good memory");
    endtask

    initial begin
        apply_reset();
        pass_window();
        check(!$isunknown({fab_req_valid, fab_rsp_ready, fill_valid, fill_kind, miss_credit, status_free, status_idle, bist_done, bist_fail}), "control output unknown after reset");
        check(status_free == 6'd32, "WALKER_FREE not 32 after reset");
        check(status_idle, "not idle after the discard window");
        test_discard_window();
        test_merge();
        test_invalidate_between();
        test_out_of_order();
        test_reserve();
        test_filter();
        test_cancel_order();
        test_credits();
        test_random();
        test_full_rate();
        test_wanted();
        test_drain_chain();
        test_bist();
        apply_reset();
        pass_window();
        test_merge();
        $display("walker: %0d passed, %0d failed", checks - failures, failures);
        if (failures > 0) begin
            $error("walker testbench failed");
        end
        $finish;
    end

    initial begin
        #2000000;
        $display("FAIL: time-out");
        $fatal(1, "walker testbench timed out");
    end

endmodule
