// Stream scheduler: contexts, round robin, grants, counters and core events.
// The next row is chosen every cycle by round robin from the last granted
// stream, and a grant is made when the filter's fix pulse marks the last
// block slot of the current row, or at once while the filter has nothing to
// start. A grant loads the row descriptor that the filter takes at the row's
// first slot. Flushes, from a flush request or a disable of a stream with a
// picture in progress, are grants of their own without a sched_valid pulse.

module dbf_sched (
    input  logic            clk,
    input  logic            rst_n,

    input  logic [3:0]      rows_ready,

    input  logic [3:0]      stream_enable,
    input  logic [3:0]      flush_request,
    input  logic [3:0]      flush_parity,
    input  logic [3:0][5:0] stream_base,
    input  logic [3:0][6:0] stream_width,
    input  logic [3:0][8:0] pic_width,
    input  logic [3:0][8:0] pic_height,
    input  logic [3:0][4:0] cb_offset,
    input  logic [3:0][4:0] cr_offset,
    input  logic            counter_clear,

    output logic            unit_grant,
    output logic            unit_check,
    output logic            verdict,
    output logic            verdict_keep,
    input  logic            rec_first_seen,
    input  logic            rec_first_start,
    input  logic            par_first_seen,
    input  logic            par_first_start,
    input  logic            rec_busy,
    input  logic            par_busy,
    input  logic            rec_tag_error,
    input  logic [1:0]      rec_tag_error_stream,
    input  logic            par_tag_error,
    input  logic [1:0]      par_tag_error_stream,
    input  logic            picture_done,
    input  logic [1:0]      picture_done_stream,

    output logic            row_valid,
    input  logic            row_take,
    output logic [1:0]      row_stream,
    output logic            row_flush,
    output logic [6:0]      row_ctu_y,
    output logic            row_pic_last,
    output logic [5:0]      row_base,
    output logic [8:0]      row_nbx,
    output logic [8:0]      row_nby,
    output logic [4:0]      row_cb_offset,
    output logic [4:0]      row_cr_offset,
    input  logic            fix,
    input  logic            row_end,
    input  logic            filter_busy,
    input  logic            block_slot,

    output logic [3:0]      pic_in_progress,
    output logic [3:0]      config_error,
    output logic [3:0]      flush_pending,
    output logic            core_busy,
    output logic [31:0]     block_count,
    output logic [31:0]     idle_count,
    output logic [31:0]     row_count,
    output logic [31:0]     max_gap,
    output logic [3:0][6:0] next_row,
    output logic [3:0][7:0] pictures_done,
    output logic [3:0]      picture_done_event,
    output logic [3:0]      config_error_event,
    output logic [3:0]      tag_error_event,
    output logic [3:0]      flush_done_event
);

    // stream contexts
    logic [3:0]      synced;
    logic [3:0]      open;
    logic [3:0][5:0] shadow_base;
    logic [3:0][6:0] shadow_width;
    logic [3:0][8:0] shadow_nbx;
    logic [3:0][8:0] shadow_nby;
    logic [3:0][4:0] shadow_cb;
    logic [3:0][4:0] shadow_cr;

    // granted and running rows
    logic       desc_valid;
    logic       desc_pending;
    logic       running;
    logic       fixed;
    logic [1:0] run_stream;
    logic       run_flush;
    logic       run_ends_picture;
    logic       desc_ends_picture;

    assign desc_ends_picture = row_flush || row_pic_last;
    assign row_valid = desc_valid && !desc_pending;

    // pictures in progress
    // A stream's first row after a core reset waits for the verdict on its first
    // beat and word before it opens a picture, but it is in progress from its grant,
    // so a flush or disable meanwhile follows the row.
    logic [3:0] starting;
    logic [3:0] pic_active;

    always_comb begin
        for (int s = 0; s < 4; s++) begin
            starting[s] = desc_pending && row_stream == 2'(s);
            pic_active[s] = open[s] || starting[s]
                || (desc_valid && row_stream == 2'(s) && desc_ends_picture)
                || (running && run_stream == 2'(s) && run_ends_picture);
        end
    end

    // configuration errors
    logic [3:0][7:0] range_end;
    logic [3:0][7:0] shadow_end;
    logic [3:0]      error_now;
    logic [3:0]      error_q;

    always_comb begin
        for (int s = 0; s < 4; s++) begin
            range_end[s] = {2'd0, stream_base[s]} + {1'b0, stream_width[s]};
            shadow_end[s] = {2'd0, shadow_base[s]} + {1'b0, shadow_width[s]};
        end
        for (int s = 0; s < 4; s++) begin
            error_now[s] = stream_width[s] == 7'd0
                || range_end[s] > 8'd64
                || pic_width[s] > {stream_width[s], 2'b00}
                || pic_width[s] == 9'd0
                || pic_height[s] == 9'd0;
            for (int t = 0; t < 4; t++) begin
                if (t != s) begin
                    if (stream_enable[t] && {2'd0, stream_base[s]} < range_end[t]
                            && {2'd0, stream_base[t]} < range_end[s]) begin
                        error_now[s] = 1'b1;
                    end
                    if (pic_active[t] && {2'd0, stream_base[s]} < shadow_end[t]
                            && {2'd0, shadow_base[t]} < range_end[s]) begin
                        error_now[s] = 1'b1;
                    end
                end
            end
            error_now[s] = error_now[s] && stream_enable[s];
        end
    end

    // candidates
    logic [3:0] flush_hold;
    logic [3:0] flush_wanted;
    logic [3:0] flush_outstanding;
    logic [3:0] flush_candidate;
    logic [3:0] data_candidate;
    logic [3:0] candidate;
    logic [3:0] flush_done_now;
    logic [3:0] served_parity;
    logic [3:0] flush_again;

    // A disable is remembered until its flush is granted, so a cfg reset or a
    // short disable still ends the picture after the stream is enabled again.
    logic [3:0] stop_seen;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stop_seen <= '0;
        end else begin
            stop_seen <= (open | starting) & (stop_seen | ~stream_enable);
        end
    end

    always_comb begin
        for (int s = 0; s < 4; s++) begin
            flush_wanted[s] = flush_request[s] && !flush_hold[s];
            flush_outstanding[s] = (desc_valid && row_flush && row_stream == 2'(s))
                || (running && run_flush && run_stream == 2'(s));
            flush_candidate[s] = open[s] && (flush_wanted[s] || !stream_enable[s] || stop_seen[s]);
            data_candidate[s] = stream_enable[s] && rows_ready[s] && (open[s] || !error_q[s]);
            candidate[s] = flush_candidate[s] || data_candidate[s];
            flush_done_now[s] = (flush_wanted[s] && !open[s] && !starting[s] && !flush_outstanding[s])
                || (row_end && running && run_flush && run_stream == 2'(s) && !flush_again[s] && served_parity[s] == flush_parity[s]);
        end
    end

    // round robin from the last granted stream
    logic [1:0] last_stream;
    logic [1:0] choice;
    logic       slot_free;
    logic       grant_now;

    // The loop runs from the farthest stream to the nearest, so the nearest
    // candidate after the last grant is the one left in choice.
    always_comb begin
        choice = last_stream;
        for (int step = 3; step >= 0; step--) begin
            if (candidate[2'(last_stream + 2'(step + 1))]) begin
                choice = 2'(last_stream + 2'(step + 1));
            end
        end
    end

    // Candidates are qualified by the registered error, which lags a register write
    // by a cycle. A new picture whose stream has an error from that write is held
    // back at the grant instead, which keeps the unregistered error off the round robin.
    logic fresh_error;

    assign fresh_error = !open[choice] && !flush_candidate[choice] && error_now[choice];
    assign slot_free = !desc_valid && !rec_busy && !par_busy && (!running || fixed || fix);
    assign grant_now = slot_free && candidate != 4'd0 && !fresh_error;

    // grant
    logic       grant_flush;
    logic       grant_new_picture;
    logic [5:0] grant_base;
    logic [8:0] grant_nbx;
    logic [8:0] grant_nby;
    logic [4:0] grant_cb;
    logic [4:0] grant_cr;
    logic [6:0] grant_ctu_y;
    logic       grant_pic_last;

    always_comb begin
        grant_flush = flush_candidate[choice];
        grant_new_picture = !open[choice];
        grant_ctu_y = next_row[choice];
        if (grant_new_picture) begin
            grant_base = stream_base[choice];
            grant_nbx = pic_width[choice];
            grant_nby = pic_height[choice];
            grant_cb = cb_offset[choice];
            grant_cr = cr_offset[choice];
        end else begin
            grant_base = shadow_base[choice];
            grant_nbx = shadow_nbx[choice];
            grant_nby = shadow_nby[choice];
            grant_cb = shadow_cb[choice];
            grant_cr = shadow_cr[choice];
        end
        // A flush runs as a picture cut after its completed rows.
        if (grant_flush) begin
            grant_nby = {grant_ctu_y, 2'b00};
        end
        grant_pic_last = grant_flush || {1'b0, grant_ctu_y, 2'b00} + 10'd4 >= {1'b0, grant_nby};
    end

    // A flush serves the requests made up to its grant, and up to the grant of the
    // stream's next picture while it runs. Any request made later keeps the request
    // set when the flush ends, so that it ends the next picture in turn. The parity
    // alone would take two later requests for none, so any change of it after the
    // serving grant is held in flush_again.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            served_parity <= '0;
            flush_again <= '0;
        end else begin
            for (int s = 0; s < 4; s++) begin
                if (grant_now && choice == 2'(s) && (grant_flush || flush_outstanding[s])) begin
                    served_parity[s] <= flush_parity[s];
                    flush_again[s] <= 1'b0;
                end else if (served_parity[s] != flush_parity[s]) begin
                    flush_again[s] <= 1'b1;
                end
            end
        end
    end

    logic verdict_due;

    assign verdict_due = desc_pending && rec_first_seen && par_first_seen;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last_stream <= 2'd3;
            desc_valid <= 1'b0;
            desc_pending <= 1'b0;
            row_stream <= '0;
            row_flush <= 1'b0;
            row_ctu_y <= '0;
            row_pic_last <= 1'b0;
            row_base <= '0;
            row_nbx <= '0;
            row_nby <= '0;
            row_cb_offset <= '0;
            row_cr_offset <= '0;
            unit_grant <= 1'b0;
            unit_check <= 1'b0;
            verdict <= 1'b0;
            verdict_keep <= 1'b0;
            synced <= '0;
            open <= '0;
            next_row <= '0;
            shadow_base <= '0;
            shadow_width <= '0;
            shadow_nbx <= '0;
            shadow_nby <= '0;
            shadow_cb <= '0;
            shadow_cr <= '0;
        end else begin
            unit_grant <= grant_now && !grant_flush;
            verdict <= verdict_due;
            verdict_keep <= rec_first_start && par_first_start;

            if (row_take) begin
                desc_valid <= 1'b0;
            end

            if (grant_now) begin
                last_stream <= choice;
                desc_valid <= 1'b1;
                desc_pending <= !grant_flush && !synced[choice];
                unit_check <= !synced[choice];
                row_stream <= choice;
                row_flush <= grant_flush;
                row_ctu_y <= grant_ctu_y;
                row_pic_last <= grant_pic_last;
                row_base <= grant_base;
                row_nbx <= grant_nbx;
                row_nby <= grant_nby;
                row_cb_offset <= grant_cb;
                row_cr_offset <= grant_cr;
                if (grant_new_picture && !grant_flush) begin
                    shadow_base[choice] <= stream_base[choice];
                    shadow_width[choice] <= stream_width[choice];
                    shadow_nbx[choice] <= pic_width[choice];
                    shadow_nby[choice] <= pic_height[choice];
                    shadow_cb[choice] <= cb_offset[choice];
                    shadow_cr[choice] <= cr_offset[choice];
                end
                // Rows of a stream that has not seen a picture start wait
                // for the verdict before they count.
                if (grant_flush || synced[choice]) begin
                    open[choice] <= !grant_pic_last;
                    next_row[choice] <= grant_pic_last ? 7'd0 : grant_ctu_y + 7'd1;
                end
            end

            if (verdict_due) begin
                desc_pending <= 1'b0;
                if (rec_first_start && par_first_start) begin
                    synced[row_stream] <= 1'b1;
                    open[row_stream] <= !row_pic_last;
                    next_row[row_stream] <= row_pic_last ? 7'd0 : row_ctu_y + 7'd1;
                end else begin
                    desc_valid <= 1'b0;
                end
            end
        end
    end

    always @(posedge clk) begin
        if (rst_n && row_take) begin
            assert (row_valid);
        end
        if (rst_n && grant_now) begin
            assert (!desc_pending);
        end
    end

    // running row
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
            fixed <= 1'b0;
            run_stream <= '0;
            run_flush <= 1'b0;
            run_ends_picture <= 1'b0;
        end else begin
            if (row_take) begin
                running <= 1'b1;
                fixed <= fix;
                run_stream <= row_stream;
                run_flush <= row_flush;
                run_ends_picture <= desc_ends_picture;
            end else begin
                if (row_end) begin
                    running <= 1'b0;
                end
                if (fix) begin
                    fixed <= 1'b1;
                end
            end
        end
    end

    // status
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            error_q <= '0;
            pic_in_progress <= '0;
            flush_pending <= '0;
            core_busy <= 1'b0;
        end else begin
            error_q <= error_now;
            pic_in_progress <= pic_active;
            flush_pending <= flush_candidate | flush_outstanding;
            core_busy <= running || desc_valid || rec_busy || par_busy || filter_busy;
        end
    end

    assign config_error = error_q;

    // counters
    logic        gap_open;
    logic [31:0] gap_count;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            block_count <= '0;
            idle_count <= '0;
            row_count <= '0;
            max_gap <= '0;
            gap_open <= 1'b0;
            gap_count <= '0;
        end else begin
            if (counter_clear) begin
                block_count <= '0;
                idle_count <= '0;
                row_count <= '0;
                max_gap <= '0;
            end else begin
                block_count <= block_count + {31'd0, block_slot};
                idle_count <= idle_count + {31'd0, !filter_busy};
                row_count <= row_count + {31'd0, grant_now};
                if (row_take && gap_open && gap_count > max_gap) begin
                    max_gap <= gap_count;
                end
            end
            if (row_take) begin
                gap_open <= 1'b0;
            end else if (row_end && desc_valid) begin
                gap_open <= 1'b1;
                gap_count <= 32'd1;
            end else if (gap_open) begin
                gap_count <= gap_count + 32'd1;
            end
        end
    end

    // pictures done
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pictures_done <= '0;
        end else if (picture_done) begin
            pictures_done[picture_done_stream] <= pictures_done[picture_done_stream] + 8'd1;
        end
    end

    // Core events are held for two clk cycles, so exactly one cfg_clk edge
    // samples each.
    logic [3:0] picture_done_now;
    logic [3:0] tag_error_now;
    logic [3:0] error_rise;
    logic [3:0][3:0] event_first;
    logic [3:0][3:0] event_second;

    always_comb begin
        for (int s = 0; s < 4; s++) begin
            picture_done_now[s] = picture_done && picture_done_stream == 2'(s);
            tag_error_now[s] = (rec_tag_error && rec_tag_error_stream == 2'(s))
                || (par_tag_error && par_tag_error_stream == 2'(s));
        end
    end

    assign error_rise = error_now & ~error_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            event_first <= '0;
            event_second <= '0;
        end else begin
            event_first <= {flush_done_now, tag_error_now, error_rise, picture_done_now};
            event_second <= event_first;
        end
    end

    assign picture_done_event = event_first[0] | event_second[0];
    assign config_error_event = event_first[1] | event_second[1];
    assign tag_error_event = event_first[2] | event_second[2];
    assign flush_done_event = event_first[3] | event_second[3];
    assign flush_hold = flush_done_event;

endmodule
