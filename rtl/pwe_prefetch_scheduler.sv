// ============================================================================
// pwe_prefetch_scheduler.sv: round-robin half scheduler and request port
// ============================================================================

module pwe_prefetch_scheduler (
    input  logic              clk,
    input  logic              rst_n,

    input  logic              enable,
    input  logic [6:0]        limit,
    input  logic              head_read,
    output logic              quiet_done,

    input  logic [15:0]       open_hit,
    input  logic [15:0]       has_credit,
    input  logic [15:0][23:0] base,
    input  logic [15:0][9:0]  last_beat,
    input  logic [15:0][4:0]  next_half,
    input  logic [15:0][1:0]  epoch,
    output logic [15:0]       take,

    output logic              pb_req_valid,
    input  logic              pb_req_ready,
    output logic [23:0]       pb_req_addr,
    output logic [5:0]        pb_req_tag,

    output logic              reserve_valid,
    output logic [5:0]        reserve_slot,
    output logic [3:0]        reserve_core,
    output logic              reserve_half,
    output logic [4:0]        reserve_beat,
    output logic              reserve_last,
    output logic [1:0]        reserve_epoch
);

    // ------------------------------------------------------------------------
    // Quiet period
    // ------------------------------------------------------------------------

    logic [8:0] quiet_count;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            quiet_count <= '0;
        end else if (!quiet_count[8]) begin
            quiet_count <= quiet_count + 9'd1;
        end
    end

    assign quiet_done = quiet_count[8];

    // ------------------------------------------------------------------------
    // Round-robin pick
    // ------------------------------------------------------------------------

    logic [3:0]  last_core;
    logic [15:0] after_last;
    logic [15:0] candidates;
    logic [15:0] picked;
    logic [3:0]  picked_core;
    logic        picked_open;
    logic [23:0] picked_base;
    logic [9:0]  picked_last_beat;
    logic [4:0]  picked_half;
    logic [1:0]  picked_epoch;
    logic        seen;

    always_comb begin
        for (int core = 0; core < 16; core++) begin
            after_last[core] = core > int'(last_core);
        end
        candidates = |(has_credit & after_last) ? (has_credit & after_last) : has_credit;

        seen = 1'b0;
        for (int core = 0; core < 16; core++) begin
            picked[core] = candidates[core] && !seen;
            seen         = seen || candidates[core];
        end
    end

    always_comb begin
        picked_core      = '0;
        picked_base      = '0;
        picked_last_beat = '0;
        picked_half      = '0;
        picked_epoch     = '0;
        for (int core = 0; core < 16; core++) begin
            if (picked[core]) begin
                picked_core      = picked_core | core[3:0];
                picked_base      = picked_base | base[core];
                picked_last_beat = picked_last_beat | last_beat[core];
                picked_half      = picked_half | next_half[core];
                picked_epoch     = picked_epoch | epoch[core];
            end
        end
    end

    // An OPEN in the lane register cancels a job picked for its core
    assign picked_open = |(picked & open_hit);

    // ------------------------------------------------------------------------
    // Job
    // ------------------------------------------------------------------------

    logic        job_active;
    logic [3:0]  job_core;
    logic [23:0] job_base;
    logic [9:0]  job_last_beat;
    logic [4:0]  job_half;
    logic [4:0]  job_beat;
    logic [1:0]  job_epoch;
    logic        job_killed;
    logic        job_is_last;

    assign job_killed  = open_hit[job_core];
    assign job_is_last = (job_half == job_last_beat[9:5]) ? (job_beat == job_last_beat[4:0])
                                                          : (job_beat == 5'd31);

    // ------------------------------------------------------------------------
    // Issue
    // ------------------------------------------------------------------------

    logic [5:0] tail;
    logic [6:0] reserved;
    logic [6:0] limit_clamped;
    logic       room;
    logic       want;
    logic       port_free;
    logic       issue;
    logic       job_free;
    logic       take_any;

    always_comb begin
        if (limit == 7'd0) begin
            limit_clamped = 7'd1;
        end else if (limit > 7'd64) begin
            limit_clamped = 7'd64;
        end else begin
            limit_clamped = limit;
        end
    end

    // A slot read out of staging at this edge may be reserved again at it
    assign room = head_read ? (reserved <= limit_clamped) : (reserved < limit_clamped);

    assign want      = job_active && !job_killed && enable && quiet_done && room;
    assign port_free = !pb_req_valid || pb_req_ready;
    assign issue     = want && port_free;

    assign job_free  = !job_active || job_killed || (issue && job_is_last);
    assign take_any  = job_free && (|has_credit);
    assign take      = take_any ? picked : 16'd0;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            job_active <= 1'b0;
            last_core  <= 4'd15;
        end else if (job_free) begin
            job_active <= take_any && !picked_open;
            if (take_any) begin
                last_core <= picked_core;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (take_any) begin
            job_core      <= picked_core;
            job_base      <= picked_base;
            job_last_beat <= picked_last_beat;
            job_half      <= picked_half;
            job_beat      <= 5'd0;
            job_epoch     <= picked_epoch;
        end else if (issue) begin
            job_beat <= job_beat + 5'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Request port
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pb_req_valid  <= 1'b0;
            reserve_valid <= 1'b0;
            tail          <= '0;
            reserved      <= '0;
        end else begin
            if (port_free) begin
                pb_req_valid <= want;
            end
            reserve_valid <= issue;
            tail          <= tail + {5'd0, issue};
            reserved      <= reserved + {6'd0, issue} - {6'd0, head_read};
        end
    end

    always_ff @(posedge clk) begin
        if (issue) begin
            pb_req_addr   <= job_base + {14'd0, job_half, job_beat};
            pb_req_tag    <= tail;
            reserve_slot  <= tail;
            reserve_core  <= job_core;
            reserve_half  <= job_half[0];
            reserve_beat  <= job_beat;
            reserve_last  <= job_is_last;
            reserve_epoch <= job_epoch;
        end
    end

endmodule
