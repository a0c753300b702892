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
    output logic [1:0][15:0]  take_by_ready,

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

    assign want = job_active && !job_killed && enable && quiet_done && room;

    // ------------------------------------------------------------------------
    // Both outcomes of the ready
    // ------------------------------------------------------------------------

    // Every register that pb_req_ready steers has its next state built for
    // both values of the ready, indexed by it, and the ready selects one just
    // ahead of the register. The ready arrives late from the packet buffer and
    // would otherwise pass through issue, job_free and take to reach them.
    logic [1:0] port_free_by_ready;
    logic [1:0] issue_by_ready;
    logic [1:0] job_free_by_ready;
    logic [1:0] take_any_by_ready;

    always_comb begin
        for (int ready = 0; ready < 2; ready++) begin
            port_free_by_ready[ready] = !pb_req_valid_q || (ready == 1);
            issue_by_ready[ready]     = want && port_free_by_ready[ready];
            job_free_by_ready[ready]  = !job_active || job_killed || (issue_by_ready[ready] && job_is_last);
            take_any_by_ready[ready]  = job_free_by_ready[ready] && (|has_credit);
            take_by_ready[ready]      = take_any_by_ready[ready] ? picked : 16'd0;
        end
    end

    // ------------------------------------------------------------------------
    // Job registers
    // ------------------------------------------------------------------------

    // The outcomes are kept as nets, so that synthesis does not fold the ready
    // back into an enable ahead of the register.
    (* keep *) logic [1:0]        job_active_by_ready;
    (* keep *) logic [1:0][3:0]   last_core_by_ready;
    (* keep *) logic [1:0][3:0]   job_core_by_ready;
    (* keep *) logic [1:0][23:0]  job_base_by_ready;
    (* keep *) logic [1:0][9:0]   job_last_beat_by_ready;
    (* keep *) logic [1:0][4:0]   job_half_by_ready;
    (* keep *) logic [1:0][4:0]   job_beat_by_ready;
    (* keep *) logic [1:0][1:0]   job_epoch_by_ready;

    // The reset is applied to both outcomes, ahead of the select.
    always_comb begin
        for (int ready = 0; ready < 2; ready++) begin
            job_active_by_ready[ready] = job_active;
            last_core_by_ready[ready]  = last_core;
            if (!rst_n) begin
                job_active_by_ready[ready] = 1'b0;
                last_core_by_ready[ready]  = 4'd15;
            end else if (job_free_by_ready[ready]) begin
                job_active_by_ready[ready] = take_any_by_ready[ready] && !picked_open;
                if (take_any_by_ready[ready]) begin
                    last_core_by_ready[ready] = picked_core;
                end
            end
        end
    end

    always_comb begin
        for (int ready = 0; ready < 2; ready++) begin
            job_core_by_ready[ready]      = job_core;
            job_base_by_ready[ready]      = job_base;
            job_last_beat_by_ready[ready] = job_last_beat;
            job_half_by_ready[ready]      = job_half;
            job_beat_by_ready[ready]      = job_beat;
            job_epoch_by_ready[ready]     = job_epoch;
            if (take_any_by_ready[ready]) begin
                job_core_by_ready[ready]      = picked_core;
                job_base_by_ready[ready]      = picked_base;
                job_last_beat_by_ready[ready] = picked_last_beat;
                job_half_by_ready[ready]      = picked_half;
                job_beat_by_ready[ready]      = 5'd0;
                job_epoch_by_ready[ready]     = picked_epoch;
            end else if (issue_by_ready[ready]) begin
                job_beat_by_ready[ready] = job_beat + 5'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        job_active    <= job_active_by_ready[pb_req_ready];
        last_core     <= last_core_by_ready[pb_req_ready];
        job_core      <= job_core_by_ready[pb_req_ready];
        job_base      <= job_base_by_ready[pb_req_ready];
        job_last_beat <= job_last_beat_by_ready[pb_req_ready];
        job_half      <= job_half_by_ready[pb_req_ready];
        job_beat      <= job_beat_by_ready[pb_req_ready];
        job_epoch     <= job_epoch_by_ready[pb_req_ready];
    end

    // ------------------------------------------------------------------------
    // Request port
    // ------------------------------------------------------------------------

    // The valid falls with the partition's reset itself, since its register
    // only clears at the edge that already resets the request state.
    logic pb_req_valid_q;

    assign pb_req_valid = pb_req_valid_q & rst_n;

    (* keep *) logic [1:0]        pb_req_valid_by_ready;
    (* keep *) logic [1:0]        reserve_valid_by_ready;
    (* keep *) logic [1:0][5:0]   tail_by_ready;
    (* keep *) logic [1:0][6:0]   reserved_by_ready;
    (* keep *) logic [1:0][23:0]  pb_req_addr_by_ready;
    (* keep *) logic [1:0][5:0]   pb_req_tag_by_ready;
    (* keep *) logic [1:0][5:0]   reserve_slot_by_ready;
    (* keep *) logic [1:0][3:0]   reserve_core_by_ready;
    (* keep *) logic [1:0]        reserve_half_by_ready;
    (* keep *) logic [1:0][4:0]   reserve_beat_by_ready;
    (* keep *) logic [1:0]        reserve_last_by_ready;
    (* keep *) logic [1:0][1:0]   reserve_epoch_by_ready;

    always_comb begin
        for (int ready = 0; ready < 2; ready++) begin
            pb_req_valid_by_ready[ready]  = port_free_by_ready[ready] ? want : pb_req_valid_q;
            reserve_valid_by_ready[ready] = issue_by_ready[ready];
            tail_by_ready[ready]          = tail + {5'd0, issue_by_ready[ready]};
            reserved_by_ready[ready]      = reserved + {6'd0, issue_by_ready[ready]} - {6'd0, head_read};
            if (!rst_n) begin
                pb_req_valid_by_ready[ready]  = 1'b0;
                reserve_valid_by_ready[ready] = 1'b0;
                tail_by_ready[ready]          = '0;
                reserved_by_ready[ready]      = '0;
            end
        end
    end

    always_comb begin
        for (int ready = 0; ready < 2; ready++) begin
            pb_req_addr_by_ready[ready]   = pb_req_addr;
            pb_req_tag_by_ready[ready]    = pb_req_tag;
            reserve_slot_by_ready[ready]  = reserve_slot;
            reserve_core_by_ready[ready]  = reserve_core;
            reserve_half_by_ready[ready]  = reserve_half;
            reserve_beat_by_ready[ready]  = reserve_beat;
            reserve_last_by_ready[ready]  = reserve_last;
            reserve_epoch_by_ready[ready] = reserve_epoch;
            if (issue_by_ready[ready]) begin
                pb_req_addr_by_ready[ready]   = job_base + {14'd0, job_half, job_beat};
                pb_req_tag_by_ready[ready]    = tail;
                reserve_slot_by_ready[ready]  = tail;
                reserve_core_by_ready[ready]  = job_core;
                reserve_half_by_ready[ready]  = job_half[0];
                reserve_beat_by_ready[ready]  = job_beat;
                reserve_last_by_ready[ready]  = job_is_last;
                reserve_epoch_by_ready[ready] = job_epoch;
            end
        end
    end

    always_ff @(posedge clk) begin
        pb_req_valid_q <= pb_req_valid_by_ready[pb_req_ready];
        reserve_valid  <= reserve_valid_by_ready[pb_req_ready];
        tail           <= tail_by_ready[pb_req_ready];
        reserved       <= reserved_by_ready[pb_req_ready];
        pb_req_addr    <= pb_req_addr_by_ready[pb_req_ready];
        pb_req_tag     <= pb_req_tag_by_ready[pb_req_ready];
        reserve_slot   <= reserve_slot_by_ready[pb_req_ready];
        reserve_core   <= reserve_core_by_ready[pb_req_ready];
        reserve_half   <= reserve_half_by_ready[pb_req_ready];
        reserve_beat   <= reserve_beat_by_ready[pb_req_ready];
        reserve_last   <= reserve_last_by_ready[pb_req_ready];
        reserve_epoch  <= reserve_epoch_by_ready[pb_req_ready];
    end

endmodule
