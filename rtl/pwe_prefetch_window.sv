// ============================================================================
// pwe_prefetch_window.sv: per-core window table and credits
// ============================================================================

module pwe_prefetch_window (
    input  logic              clk,
    input  logic              rst_n,

    input  logic [15:0]       ret_in_credit,
    input  logic [3:0]        ret_in_valid,
    input  logic [7:0]        ret_in_core,
    input  logic [7:0]        ret_in_epoch,
    input  logic [95:0]       ret_in_addr,
    input  logic [43:0]       ret_in_beats,

    input  logic              pb_req_ready,
    input  logic [1:0][15:0]  take_by_ready,
    output logic [15:0]       open_hit,
    output logic [15:0]       has_credit,
    output logic [15:0][23:0] base,
    output logic [15:0][9:0]  last_beat,
    output logic [15:0][4:0]  next_half,
    output logic [15:0][1:0]  epoch
);

    // ------------------------------------------------------------------------
    // Lane registers
    // ------------------------------------------------------------------------

    logic [3:0]        lane_valid;
    logic [3:0][1:0]   lane_core;
    logic [3:0][1:0]   lane_epoch;
    logic [3:0][23:0]  lane_addr;
    logic [3:0][10:0]  lane_beats;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            lane_valid <= '0;
        end else begin
            lane_valid <= ret_in_valid;
        end
    end

    always_ff @(posedge clk) begin
        lane_core  <= ret_in_core;
        lane_epoch <= ret_in_epoch;
        lane_addr  <= ret_in_addr;
        lane_beats <= ret_in_beats;
    end

    // ------------------------------------------------------------------------
    // OPEN decode
    // ------------------------------------------------------------------------

    logic [3:0][9:0]  lane_last_beat;
    logic [3:0][1:0]  lane_credits;

    always_comb begin
        for (int lane = 0; lane < 4; lane++) begin
            // 1024 beats wrap to 0 in ten bits and come back as 1023
            lane_last_beat[lane] = lane_beats[lane][9:0] - 10'd1;
            lane_credits[lane]   = (lane_beats[lane] > 11'd32) ? 2'd2 : 2'd1;
            for (int local_core = 0; local_core < 4; local_core++) begin
                open_hit[4 * lane + local_core] = lane_valid[lane] && (lane_core[lane] == local_core[1:0]);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Table
    // ------------------------------------------------------------------------

    logic [15:0][1:0]                 credits;
    (* keep *) logic [1:0][15:0][1:0] credits_by_ready;
    (* keep *) logic [1:0][15:0][4:0] next_half_by_ready;

    // The scheduler's take depends on the late pb_req_ready, so the counts are
    // built for both values of the ready, reset included, and kept as nets
    // for the ready to select one at the register. Strobes enter the count
    // with no register in between, and an OPEN of the same cycle overrides
    // the credit and the take.
    always_comb begin
        for (int ready = 0; ready < 2; ready++) begin
            for (int core = 0; core < 16; core++) begin
                credits_by_ready[ready][core]   = credits[core];
                next_half_by_ready[ready][core] = next_half[core];
                if (open_hit[core]) begin
                    credits_by_ready[ready][core]   = lane_credits[core / 4];
                    next_half_by_ready[ready][core] = 5'd0;
                end else if (take_by_ready[ready][core]) begin
                    next_half_by_ready[ready][core] = next_half[core] + 5'd1;
                    if (!ret_in_credit[core]) begin
                        credits_by_ready[ready][core] = credits[core] - 2'd1;
                    end
                end else if (ret_in_credit[core]) begin
                    credits_by_ready[ready][core] = credits[core] + 2'd1;
                end
                if (!rst_n) begin
                    credits_by_ready[ready][core] = '0;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        credits   <= credits_by_ready[pb_req_ready];
        next_half <= next_half_by_ready[pb_req_ready];
    end

    always_ff @(posedge clk) begin
        for (int core = 0; core < 16; core++) begin
            if (open_hit[core]) begin
                base[core]      <= lane_addr[core / 4];
                last_beat[core] <= lane_last_beat[core / 4];
                epoch[core]     <= lane_epoch[core / 4];
            end
        end
    end

    always_comb begin
        for (int core = 0; core < 16; core++) begin
            has_credit[core] = credits[core] != 2'd0;
        end
    end

endmodule
