// ============================================================================
// rlnc_window.sv  Window and release control
// ============================================================================

module rlnc_window
  import rlnc_pkg::*;
(
  input  logic                                clk,
  input  logic                                reset,

  input  logic                                header_valid,
  output logic                                header_take,
  input  logic [SEQ_BITS-1:0]                 header_window_start,
  input  logic [COLUMNS-1:0]                  header_support,
  input  logic                                end_valid,
  output logic                                end_take,
  input  logic                                end_good,
  output logic                                decision_valid,
  output logic                                decision_store,
  output logic [SLOT_BITS-1:0]                decision_slot,
  input  logic                                fill_done,
  input  logic [SLOT_BITS-1:0]                fill_slot,

  output logic                                elim_start,
  output logic                                elim_sweep,
  output logic [COLUMN_BITS-1:0]              elim_sweep_column,
  output logic [COLUMN_BITS-1:0]              elim_base,
  output logic [COLUMNS-1:0]                  elim_pivoted,
  output logic [SLOT_BITS*COLUMNS-1:0]        elim_slots,
  input  logic                                elim_busy,
  input  logic                                elim_done,
  input  logic                                elim_dependent,
  input  logic [COLUMN_BITS-1:0]              elim_lead,
  input  logic [7:0]                          elim_scale,
  input  logic                                elim_resolved,
  input  logic [FACTOR_COUNT_BITS-1:0]        elim_factor_count,
  input  logic                                factor_push,
  input  logic [SLOT_BITS-1:0]                factor_slot,
  input  logic                                factor_space,

  output logic                                job_push,
  output logic [SLOT_BITS-1:0]                job_dest,
  output logic [7:0]                          job_scale,
  output logic [FACTOR_COUNT_BITS-1:0]        job_count,
  output logic                                job_discard,
  input  logic                                job_space,
  input  logic [ROWS_PER_PASS-1:0]            source_done,
  input  logic [SLOT_BITS*ROWS_PER_PASS-1:0]  source_done_slots,
  input  logic                                job_done,
  input  logic [SLOT_BITS-1:0]                job_done_dest,

  output logic                                release_push,
  output logic [SEQ_BITS-1:0]                 release_seq,
  output logic [SLOT_BITS-1:0]                release_slot,
  input  logic                                release_space,
  input  logic                                release_read_done,
  input  logic [SLOT_BITS-1:0]                release_read_slot,

  input  logic                                ingress_idle,
  input  logic                                egress_held,
  input  logic [31:0]                         idle_limit,
  input  logic                                flush_request,

  output logic                                event_commit,
  output logic                                event_length,
  output logic                                event_stale,
  output logic                                event_redundant,
  output logic                                event_release,
  output logic                                event_lost,

  output logic                                window_empty,
  output logic                                flush_busy,
  output logic [SEQ_BITS-1:0]                 window_base,
  output logic [SEQ_BITS-1:0]                 release_pointer,
  output logic [SEQ_BITS-1:0]                 epoch
);

  localparam int SPAN_BITS = COLUMN_BITS + 1;

  typedef enum logic [4:0] {
    STATE_IDLE,
    STATE_HEADER_DIFF,
    STATE_HEADER_PLACE,
    STATE_RETIRE_RANGE,
    STATE_RETIRE,
    STATE_RETIRE_SWEEP,
    STATE_BASE_DIFF,
    STATE_BASE_PICK,
    STATE_BASE_SET,
    STATE_STALE_DIFF,
    STATE_STALE_MASK,
    STATE_CHECK,
    STATE_ALLOCATE,
    STATE_START,
    STATE_DECIDE,
    STATE_FLUSH_DROP,
    STATE_FLUSH_END
  } state_t;

  function automatic logic newer(input logic [SEQ_BITS-1:0] distance);
    return (distance != '0) && !distance[SEQ_BITS-1];
  endfunction

  function automatic logic [COLUMNS-1:0] column_select(input logic [COLUMN_BITS-1:0] column);
    logic [COLUMNS-1:0] select;
    select         = '0;
    select[column] = 1'b1;
    return select;
  endfunction

  function automatic logic [COLUMNS-1:0] columns_below(input logic [COLUMN_BITS-1:0] column);
    logic [COLUMNS-1:0] below;
    for (int c = 0; c < COLUMNS; c++) begin
      below[c] = (COLUMN_BITS'(c) < column);
    end
    return below;
  endfunction

  // Columns from first up to last, modulo the window
  function automatic logic [COLUMNS-1:0] columns_from(input logic [COLUMN_BITS-1:0] first,
                                                      input logic [COLUMN_BITS-1:0] last);
    logic [COLUMNS-1:0] above_first;
    logic [COLUMNS-1:0] below_last;
    above_first = ~columns_below(first);
    below_last  = columns_below(last);
    return (last >= first) ? (above_first & below_last) : (above_first | below_last);
  endfunction

  // ---------------------------------------------------------------------------
  // State
  // ---------------------------------------------------------------------------

  state_t                        state;
  logic                          flushing;

  logic [SEQ_BITS-1:0]           base;
  logic [SEQ_BITS-1:0]           pointer;
  logic [SPAN_BITS-1:0]          span;
  logic [COLUMNS-1:0]            base_select;
  logic [COLUMNS-1:0]            pointer_select;
  logic [SEQ_BITS-1:0]           last_released;
  logic                          last_valid;

  logic [SEQ_BITS-1:0]           window_start;
  logic [SEQ_BITS-1:0]           slide_distance;
  logic [SEQ_BITS-1:0]           last_distance;
  logic [SEQ_BITS-1:0]           last_next;
  logic [SEQ_BITS-1:0]           base_candidate;
  logic [SEQ_BITS-1:0]           stale_distance;
  logic [SEQ_BITS-1:0]           reach_distance;
  logic [SEQ_BITS-1:0]           jump_distance;
  logic                          jump_ok;
  logic [COLUMNS-1:0]            stale_mask;
  logic [COLUMNS-1:0]            range_mask;
  logic [SPAN_BITS-1:0]          range_count;
  logic                          range_within;

  logic [COLUMN_BITS-1:0]        scan_column;
  logic [COLUMN_BITS-1:0]        scan_left;
  logic                          scan_active;
  logic                          scan_hit;
  logic                          scan_hold;

  logic                          packet_pending;
  logic                          packet_stored;
  logic                          packet_dropped;
  logic                          packet_reduced;
  logic                          packet_filled;
  logic [SLOT_BITS-1:0]          packet_slot;
  logic                          packet_dependent;
  logic [COLUMN_BITS-1:0]        packet_lead;
  logic [7:0]                    packet_scale;
  logic                          packet_resolved;
  logic [FACTOR_COUNT_BITS-1:0]  packet_count;

  logic                          sweep_pending;
  logic                          sweep_behind_packet;
  logic [COLUMN_BITS-1:0]        sweep_column;
  logic [SLOT_BITS-1:0]          sweep_slot;
  logic                          sweep_resolved;
  logic [FACTOR_COUNT_BITS-1:0]  sweep_count;

  logic                          item_running;
  logic                          item_sweep;

  logic [1:0]                    settle;
  logic                          job_hold;
  logic                          release_hold;
  logic                          flush_pending;

  logic [31:0]                   idle_count;
  logic                          idle_armed;
  logic                          idle_reached;
  logic                          ingress_idle_q;
  logic                          egress_held_q;

  // ---------------------------------------------------------------------------
  // Tables
  // ---------------------------------------------------------------------------

  logic                          pivot;
  logic                          sweep_start;
  logic                          sweep_commit;
  logic                          retire;
  logic                          range_retire;
  logic [COLUMNS-1:0]            pivoted;
  logic [COLUMNS-1:0]            resolved;
  logic                          base_pivoted;
  logic [SLOT_BITS-1:0]          base_slot;
  logic                          pointer_pivoted;
  logic                          pointer_resolved;
  logic                          pointer_swept;
  logic [SLOT_BITS-1:0]          pointer_slot;
  logic                          pointer_write_idle;
  logic [SLOT_BITS-1:0]          scan_slot;
  logic                          empty;

  rlnc_column_table u_columns (
    .clk              (clk),
    .reset            (reset),
    .pivot            (pivot),
    .pivot_column     (packet_lead),
    .pivot_slot       (packet_slot),
    .pivot_resolved   (packet_resolved),
    .sweep_start      (sweep_start),
    .sweep_commit     (sweep_commit),
    .sweep_column     (sweep_start ? pointer[COLUMN_BITS-1:0] : sweep_column),
    .sweep_resolved   (sweep_resolved),
    .retire           (retire),
    .base_select      (base_select),
    .pointer_select   (pointer_select),
    .range_retire     (range_retire),
    .range_mask       (range_mask),
    .scan_column      (scan_column),
    .pivoted          (pivoted),
    .resolved         (resolved),
    .slots            (elim_slots),
    .base_pivoted     (base_pivoted),
    .base_slot        (base_slot),
    .pointer_pivoted  (pointer_pivoted),
    .pointer_resolved (pointer_resolved),
    .pointer_swept    (pointer_swept),
    .pointer_slot     (pointer_slot),
    .scan_slot        (scan_slot),
    .empty            (empty)
  );

  logic                          allocate;
  logic                          unallocate;
  logic [SLOT_BITS-1:0]          unallocate_slot;
  logic                          pick_valid;
  logic [SLOT_BITS-1:0]          pick_slot;

  logic                          job_next;
  logic [SLOT_BITS-1:0]          job_dest_next;
  logic [7:0]                    job_scale_next;
  logic [FACTOR_COUNT_BITS-1:0]  job_count_next;
  logic                          job_discard_next;
  logic                          release_next;
  logic [SLOT_BITS-1:0]          release_slot_next;

  rlnc_slot_table u_slots (
    .clk               (clk),
    .reset             (reset),
    .allocate          (allocate),
    .allocate_slot     (pick_slot),
    .unallocate        (unallocate),
    .unallocate_slot   (unallocate_slot),
    .retired_free      (scan_hit),
    .retired_free_slot (scan_slot),
    .job_add           (job_next),
    .job_add_slot      (job_dest_next),
    .release_add       (release_next),
    .release_add_slot  (release_slot_next),
    .fill_done         (fill_done),
    .fill_slot         (fill_slot),
    .factor_push       (factor_push),
    .factor_slot       (factor_slot),
    .source_done       (source_done),
    .source_done_slots (source_done_slots),
    .job_done          (job_done),
    .job_done_dest     (job_done_dest),
    .release_read_done (release_read_done),
    .release_read_slot (release_read_slot),
    .query_slot        (pointer_slot),
    .query_write_idle  (pointer_write_idle),
    .pick_valid        (pick_valid),
    .pick_slot         (pick_slot)
  );

  // ---------------------------------------------------------------------------
  // Conditions
  // ---------------------------------------------------------------------------

  // The base and pointer views trail the tables by one cycle and the write
  // idle of the pointer's slot by two, so every action restarts the settle
  // count and decisions on the views wait for it.

  logic settled_views;
  logic settled_write;
  logic item_free;
  logic job_ok;
  logic release_ok;
  logic pointer_in_window;
  logic packet_filled_now;
  logic packet_job_needed;
  logic packet_discard_needed;
  logic packet_at_pointer;
  logic header_waiting;
  logic stale;
  logic redundant;

  assign settled_views         = (settle != 2'd2);
  assign settled_write         = (settle == 2'd0);
  assign item_free             = !item_running && !elim_busy;
  assign job_ok                = job_space && !job_hold;
  assign release_ok            = release_space && !release_hold;
  assign pointer_in_window     = (span != SPAN_BITS'(COLUMNS));
  assign packet_filled_now     = packet_filled || (fill_done && (fill_slot == packet_slot));
  assign packet_job_needed     = (packet_count != '0) || (packet_scale != 8'h01);
  assign packet_discard_needed = (packet_count != '0);
  assign packet_at_pointer     = pointer_in_window && (packet_lead == pointer[COLUMN_BITS-1:0]);
  assign header_waiting        = header_valid && !packet_pending;
  assign stale                 = |(stale_mask & header_support);

  // A header moves the window only if its newest source is newer than the
  // last release, or than B before any release. A larger jump would let out
  // sources that the sink can no longer order after the last release, so the
  // window stays and the packet is judged stale against it.
  assign jump_ok               = newer(jump_distance);
  assign redundant             = ~|(header_support & ~resolved) || (&pivoted);

  // ---------------------------------------------------------------------------
  // Actions
  // ---------------------------------------------------------------------------

  state_t state_next;
  logic   header_take_next;
  logic   end_take_next;
  logic   decision_next;
  logic   start_packet;
  logic   start_sweep;
  logic   packet_end;
  logic   packet_drop;
  logic   packet_accept;
  logic   epoch_drop;
  logic   release_fast;
  logic   pointer_step;
  logic   base_step;
  logic   base_load;
  logic   flush_end;
  logic   slide_exit;
  logic   event_commit_next;
  logic   event_length_next;
  logic   event_stale_next;
  logic   event_redundant_next;
  logic   event_lost_next;

  always_comb begin
    state_next           = state;
    header_take_next     = 1'b0;
    end_take_next        = 1'b0;
    decision_next        = 1'b0;
    start_packet         = 1'b0;
    start_sweep          = 1'b0;
    packet_end           = 1'b0;
    packet_drop          = 1'b0;
    packet_accept        = 1'b0;
    epoch_drop           = 1'b0;
    release_fast         = 1'b0;
    pointer_step         = 1'b0;
    base_step            = 1'b0;
    base_load            = 1'b0;
    flush_end            = 1'b0;
    slide_exit           = 1'b0;
    pivot                = 1'b0;
    sweep_start          = 1'b0;
    sweep_commit         = 1'b0;
    retire               = 1'b0;
    range_retire         = 1'b0;
    allocate             = 1'b0;
    unallocate           = 1'b0;
    unallocate_slot      = packet_slot;
    job_next             = 1'b0;
    job_dest_next        = packet_slot;
    job_scale_next       = packet_scale;
    job_count_next       = packet_count;
    job_discard_next     = 1'b0;
    release_next         = 1'b0;
    release_slot_next    = pointer_slot;
    event_commit_next    = 1'b0;
    event_length_next    = 1'b0;
    event_stale_next     = 1'b0;
    event_redundant_next = 1'b0;
    event_lost_next      = 1'b0;

    case (state)

      // -----------------------------------------------------------------------
      // Idle arbitration
      // -----------------------------------------------------------------------

      // A resolved row committed at the pointer with no job is released in
      // its commit cycle, ahead of the views, for the systematic latency. A
      // sweep reduced during a tlast wait commits after that packet. A commit
      // whose lead column the slot scan has yet to read waits for it.

      STATE_IDLE: begin
        if (packet_pending && end_valid && packet_dropped) begin
          end_take_next     = 1'b1;
          packet_end        = 1'b1;
          event_length_next = !end_good && packet_stored;
        end else if (packet_pending && end_valid && packet_reduced && !end_good) begin
          if (!packet_discard_needed || job_ok) begin
            end_take_next     = 1'b1;
            packet_end        = 1'b1;
            packet_drop       = 1'b1;
            event_length_next = 1'b1;
          end
        end else if (packet_pending && end_valid && packet_reduced && packet_filled_now && packet_dependent) begin
          if (!packet_discard_needed || job_ok) begin
            end_take_next        = 1'b1;
            packet_end           = 1'b1;
            packet_drop          = 1'b1;
            event_redundant_next = 1'b1;
          end
        end else if (packet_pending && end_valid && packet_reduced && packet_filled_now) begin
          if ((!packet_job_needed || job_ok) && !scan_hold) begin
            end_take_next     = 1'b1;
            packet_end        = 1'b1;
            packet_accept     = 1'b1;
            event_commit_next = 1'b1;
            release_fast      = packet_resolved && !packet_job_needed && packet_at_pointer && release_ok;
          end
        end else if (sweep_pending && !sweep_behind_packet) begin
          if ((sweep_count == '0) || job_ok) begin
            sweep_commit = 1'b1;
          end
        end else if (settled_write && pointer_in_window && pointer_resolved && pointer_write_idle && release_ok) begin
          release_next = 1'b1;
          pointer_step = 1'b1;
        end else if (flush_pending && item_free) begin
          state_next = STATE_FLUSH_DROP;
        end else if (header_waiting && !sweep_pending && item_free) begin
          state_next = STATE_HEADER_DIFF;
        end else if (settled_write && pointer_in_window && pointer_pivoted && !pointer_resolved && !pointer_swept
                     && !sweep_pending && item_free && factor_space) begin
          start_sweep = 1'b1;
        end
      end

      // -----------------------------------------------------------------------
      // Header slide
      // -----------------------------------------------------------------------

      STATE_HEADER_DIFF: begin
        state_next = STATE_HEADER_PLACE;
      end

      STATE_HEADER_PLACE: begin
        if (settled_views) begin
          if (empty) begin
            state_next = (jump_ok || !last_valid) ? STATE_BASE_DIFF : STATE_STALE_DIFF;
          end else if (newer(slide_distance)) begin
            if (!jump_ok) begin
              state_next = STATE_STALE_DIFF;
            end else if (span == '0) begin
              state_next = STATE_RETIRE;
            end else if (!scan_active) begin
              state_next = STATE_RETIRE_RANGE;
            end
          end else if (slide_distance == '0) begin
            state_next = STATE_CHECK;
            slide_exit = 1'b1;
          end else begin
            state_next = STATE_STALE_DIFF;
          end
        end
      end

      // -----------------------------------------------------------------------
      // Base column retirement
      // -----------------------------------------------------------------------

      // Columns behind the pointer up to W retire together, and the scan
      // frees their slots after the base column's. When B reaches W with the
      // window empty, the last release is W - 1 and the base set would give
      // W again, so the check follows directly.

      STATE_RETIRE_RANGE: begin
        range_retire    = 1'b1;
        unallocate      = base_pivoted;
        unallocate_slot = base_slot;
        if (range_within) begin
          state_next = STATE_CHECK;
          slide_exit = 1'b1;
        end else begin
          state_next = STATE_RETIRE;
        end
      end

      STATE_RETIRE: begin
        if (!settled_views) begin
          state_next = state;
        end else if (empty) begin
          state_next = flushing ? STATE_FLUSH_END : STATE_BASE_DIFF;
        end else if (!flushing && (slide_distance == '0)) begin
          state_next = STATE_CHECK;
          slide_exit = 1'b1;
        end else if (span != '0) begin
          retire    = 1'b1;
          base_step = 1'b1;
        end else if (!settled_write) begin
          state_next = state;
        end else if (pointer_resolved) begin
          if (pointer_write_idle && release_ok) begin
            release_next = 1'b1;
            pointer_step = 1'b1;
            retire       = 1'b1;
            base_step    = 1'b1;
          end
        end else if (pointer_pivoted && !pointer_swept) begin
          if (item_free && factor_space) begin
            start_sweep = 1'b1;
            state_next  = STATE_RETIRE_SWEEP;
          end
        end else begin
          event_lost_next = 1'b1;
          pointer_step    = 1'b1;
          retire          = 1'b1;
          base_step       = 1'b1;
        end
        if (retire) begin
          unallocate      = base_pivoted;
          unallocate_slot = base_slot;
        end
      end

      STATE_RETIRE_SWEEP: begin
        if (sweep_pending && ((sweep_count == '0) || job_ok)) begin
          sweep_commit = 1'b1;
          state_next   = STATE_RETIRE;
        end
      end

      // -----------------------------------------------------------------------
      // Empty-window base
      // -----------------------------------------------------------------------

      STATE_BASE_DIFF: begin
        state_next = STATE_BASE_PICK;
      end

      STATE_BASE_PICK: begin
        state_next = STATE_BASE_SET;
      end

      STATE_BASE_SET: begin
        base_load  = 1'b1;
        state_next = STATE_STALE_DIFF;
      end

      // -----------------------------------------------------------------------
      // Stale and redundant checks
      // -----------------------------------------------------------------------

      STATE_STALE_DIFF: begin
        state_next = STATE_STALE_MASK;
      end

      STATE_STALE_MASK: begin
        state_next = STATE_CHECK;
      end

      STATE_CHECK: begin
        if (stale || redundant) begin
          header_take_next     = 1'b1;
          event_stale_next     = stale;
          event_redundant_next = !stale;
          state_next           = STATE_DECIDE;
        end else begin
          state_next = STATE_ALLOCATE;
        end
      end

      // -----------------------------------------------------------------------
      // Slot and reduction
      // -----------------------------------------------------------------------

      STATE_ALLOCATE: begin
        if (pick_valid) begin
          allocate   = 1'b1;
          state_next = STATE_START;
        end
      end

      STATE_START: begin
        if (item_free && factor_space) begin
          start_packet     = 1'b1;
          header_take_next = 1'b1;
          state_next       = STATE_DECIDE;
        end
      end

      STATE_DECIDE: begin
        decision_next = 1'b1;
        state_next    = STATE_IDLE;
      end

      // -----------------------------------------------------------------------
      // Flush
      // -----------------------------------------------------------------------

      // The packet in flight belongs to the old epoch. Its discard job goes
      // ahead of the pending sweep's job, in reduction order, and it then
      // waits for its end without holding the flush.

      STATE_FLUSH_DROP: begin
        if (packet_pending && packet_stored && !packet_dropped) begin
          if (!packet_discard_needed || job_ok) begin
            epoch_drop  = 1'b1;
            packet_drop = 1'b1;
          end
        end else if (sweep_pending) begin
          if ((sweep_count == '0) || job_ok) begin
            sweep_commit = 1'b1;
          end
        end else begin
          state_next = STATE_RETIRE;
        end
      end

      default: begin
        flush_end  = 1'b1;
        state_next = STATE_IDLE;
      end
    endcase

    // -------------------------------------------------------------------------
    // Table effects of the actions above
    // -------------------------------------------------------------------------

    if (packet_accept) begin
      pivot = 1'b1;
      if (packet_job_needed) begin
        job_next = 1'b1;
      end
    end

    if (packet_drop) begin
      unallocate = 1'b1;
      if (packet_discard_needed) begin
        job_next         = 1'b1;
        job_discard_next = 1'b1;
      end
    end

    if (release_fast) begin
      release_next      = 1'b1;
      release_slot_next = packet_slot;
      pointer_step      = 1'b1;
    end

    if (sweep_commit && (sweep_count != '0)) begin
      job_next       = 1'b1;
      job_dest_next  = sweep_slot;
      job_scale_next = 8'h01;
      job_count_next = sweep_count;
    end

    if (start_sweep) begin
      sweep_start = 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Control state
  // ---------------------------------------------------------------------------

  logic action;

  assign action = pivot || sweep_start || sweep_commit || retire || range_retire || pointer_step
               || base_load || flush_end || job_next || unallocate;

  always_ff @(posedge clk) begin
    if (reset) begin
      state        <= STATE_IDLE;
      flushing     <= 1'b0;
      settle       <= '0;
      job_hold     <= 1'b0;
      release_hold <= 1'b0;
    end else begin
      state        <= state_next;
      settle       <= action ? 2'd2 : (settle - 2'(settle != '0));
      job_hold     <= job_next;
      release_hold <= release_next;
      if (state == STATE_FLUSH_DROP) begin
        flushing <= 1'b1;
      end else if (flush_end) begin
        flushing <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Window base and release pointer
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      base           <= '0;
      pointer        <= '0;
      span           <= '0;
      base_select    <= column_select('0);
      pointer_select <= column_select('0);
      last_valid     <= 1'b0;
      epoch          <= '0;
    end else begin
      if (base_load) begin
        base           <= base_candidate;
        pointer        <= base_candidate;
        span           <= '0;
        base_select    <= column_select(base_candidate[COLUMN_BITS-1:0]);
        pointer_select <= column_select(base_candidate[COLUMN_BITS-1:0]);
      end else if (flush_end) begin
        pointer        <= base;
        span           <= '0;
        pointer_select <= base_select;
      end else if (range_retire) begin
        base        <= range_within ? window_start : pointer;
        base_select <= range_within ? column_select(window_start[COLUMN_BITS-1:0]) : pointer_select;
        span        <= range_within ? span - SPAN_BITS'(slide_distance) : '0;
      end else begin
        if (base_step) begin
          base        <= base + 1'b1;
          base_select <= {base_select[COLUMNS-2:0], base_select[COLUMNS-1]};
        end
        if (pointer_step) begin
          pointer        <= pointer + 1'b1;
          pointer_select <= {pointer_select[COLUMNS-2:0], pointer_select[COLUMNS-1]};
        end
        span <= span + SPAN_BITS'(pointer_step) - SPAN_BITS'(base_step);
      end

      if (release_next) begin
        last_valid <= 1'b1;
      end else if (flush_end) begin
        last_valid <= 1'b0;
      end

      if (flush_end) begin
        epoch <= epoch + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (release_next) begin
      last_released <= pointer;
    end
  end

  // ---------------------------------------------------------------------------
  // Header arithmetic
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (state == STATE_HEADER_DIFF) begin
      window_start   <= header_window_start;
      slide_distance <= header_window_start - base;
      jump_distance  <= header_window_start + SEQ_BITS'(COLUMNS - 1) - (last_valid ? last_released : base);
    end else if (range_retire) begin
      slide_distance <= range_within ? '0 : slide_distance - SEQ_BITS'(span);
    end else if (base_step) begin
      slide_distance <= slide_distance - 1'b1;
    end

    last_distance  <= window_start - last_released;
    last_next      <= last_released + 1'b1;
    base_candidate <= (last_valid && !newer(last_distance)) ? last_next : window_start;
    stale_distance <= base - window_start;
    reach_distance <= window_start - base;

    if (slide_exit) begin
      stale_mask <= '0;
    end else if (state == STATE_STALE_MASK) begin
      for (int c = 0; c < COLUMNS; c++) begin
        if (stale_distance[SEQ_BITS-1:COLUMN_BITS] == '0) begin
          stale_mask[c] <= (COLUMN_BITS'(c) - window_start[COLUMN_BITS-1:0]) < stale_distance[COLUMN_BITS-1:0];
        end else if (reach_distance[SEQ_BITS-1:COLUMN_BITS] == '0) begin
          stale_mask[c] <= ({1'b0, COLUMN_BITS'(c) - window_start[COLUMN_BITS-1:0]}
                            + {1'b0, reach_distance[COLUMN_BITS-1:0]}) >= (COLUMN_BITS+1)'(COLUMNS);
        end else begin
          stale_mask[c] <= 1'b1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Retired range and slot scan
  // ---------------------------------------------------------------------------

  // The range runs from B to W or to P, whichever comes first, so it holds
  // released columns only, each with a slot. Both ends are decoded side by
  // side, so the compare of W with P only selects between them. The scan
  // then reads the slots one a cycle from B + 1 and frees them through the
  // slot table's second port.

  logic               range_within_next;
  logic               range_full;
  logic [COLUMNS-1:0] range_to_window;
  logic [COLUMNS-1:0] range_to_pointer;

  assign range_within_next = (slide_distance <= SEQ_BITS'(span));
  assign range_full        = span[COLUMN_BITS] && (slide_distance[SEQ_BITS-1:COLUMN_BITS] != '0);
  assign range_to_window   = columns_from(base[COLUMN_BITS-1:0], window_start[COLUMN_BITS-1:0]);
  assign range_to_pointer  = columns_from(base[COLUMN_BITS-1:0], pointer[COLUMN_BITS-1:0]);

  always_ff @(posedge clk) begin
    if (state == STATE_HEADER_PLACE) begin
      if (range_full) begin
        range_mask <= '1;
      end else begin
        range_mask <= range_within_next ? range_to_window : range_to_pointer;
      end
      range_count  <= range_within_next ? SPAN_BITS'(slide_distance) : span;
      range_within <= range_within_next;
    end
  end

  // The columns still to be read are scan_left from scan_column on. The hold
  // is registered, so it is also raised for the cycle after a range retire
  // or a new lead, whose own test only follows a cycle later.

  logic scan_lead_left;

  assign scan_lead_left = scan_active && (COLUMN_BITS'(packet_lead - scan_column) < scan_left);

  always_ff @(posedge clk) begin
    if (reset) begin
      scan_hold <= 1'b0;
    end else begin
      scan_hold <= range_retire || scan_lead_left || (elim_done && scan_active);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      scan_active <= 1'b0;
      scan_hit    <= 1'b0;
      scan_left   <= '0;
    end else if (range_retire) begin
      scan_active <= (range_count != SPAN_BITS'(1));
      scan_hit    <= 1'b0;
      scan_left   <= COLUMN_BITS'(range_count - 1'b1);
      scan_column <= base[COLUMN_BITS-1:0] + 1'b1;
    end else if (scan_active) begin
      scan_active <= (scan_left != COLUMN_BITS'(1));
      scan_hit    <= 1'b1;
      scan_left   <= scan_left - 1'b1;
      scan_column <= scan_column + 1'b1;
    end else begin
      scan_hit <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Packet in flight
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      packet_pending <= 1'b0;
      packet_stored  <= 1'b0;
      packet_dropped <= 1'b0;
      packet_reduced <= 1'b0;
      packet_filled  <= 1'b0;
    end else begin
      if (start_packet) begin
        packet_pending <= 1'b1;
        packet_stored  <= 1'b1;
        packet_dropped <= 1'b0;
        packet_reduced <= 1'b0;
        packet_filled  <= 1'b0;
      end else if ((state == STATE_CHECK) && header_take_next) begin
        packet_pending <= 1'b1;
        packet_stored  <= 1'b0;
        packet_dropped <= 1'b1;
      end else if (packet_end) begin
        packet_pending <= 1'b0;
      end else if (epoch_drop) begin
        packet_dropped <= 1'b1;
      end

      if (elim_done && !item_sweep) begin
        packet_reduced <= 1'b1;
      end
      if (fill_done && (fill_slot == packet_slot)) begin
        packet_filled <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (allocate) begin
      packet_slot <= pick_slot;
    end
    if (elim_done && !item_sweep) begin
      packet_dependent <= elim_dependent;
      packet_lead      <= elim_lead;
      packet_scale     <= elim_scale;
      packet_resolved  <= elim_resolved;
      packet_count     <= elim_factor_count;
    end
  end

  // ---------------------------------------------------------------------------
  // Eliminator item and sweep
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      item_running        <= 1'b0;
      item_sweep          <= 1'b0;
      sweep_pending       <= 1'b0;
      sweep_behind_packet <= 1'b0;
    end else begin
      if (start_packet || start_sweep) begin
        item_running <= 1'b1;
        item_sweep   <= start_sweep;
      end else if (elim_done) begin
        item_running <= 1'b0;
      end

      if (elim_done && item_sweep) begin
        sweep_pending <= 1'b1;
      end else if (sweep_commit) begin
        sweep_pending <= 1'b0;
      end

      if (start_sweep) begin
        sweep_behind_packet <= packet_pending && packet_stored && !packet_dropped;
      end else if (packet_end || epoch_drop) begin
        sweep_behind_packet <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_sweep) begin
      sweep_column <= pointer[COLUMN_BITS-1:0];
      sweep_slot   <= pointer_slot;
    end
    if (elim_done && item_sweep) begin
      sweep_resolved <= elim_resolved;
      sweep_count    <= elim_factor_count;
    end
  end

  // ---------------------------------------------------------------------------
  // Flush and idle counter
  // ---------------------------------------------------------------------------

  // The counter holds once it has fired and restarts at the next commit, so a
  // long gap gives one idle flush.

  always_ff @(posedge clk) begin
    if (reset) begin
      ingress_idle_q <= 1'b0;
      egress_held_q  <= 1'b0;
      idle_count     <= '0;
      idle_armed     <= 1'b1;
      idle_reached   <= 1'b0;
      flush_pending  <= 1'b0;
    end else begin
      ingress_idle_q <= ingress_idle;
      egress_held_q  <= egress_held;

      if (event_commit_next) begin
        idle_count   <= '0;
        idle_armed   <= 1'b1;
        idle_reached <= 1'b0;
      end else begin
        if (idle_armed && ingress_idle_q && !egress_held_q) begin
          idle_count <= idle_count + 1'b1;
        end
        if (idle_armed && idle_reached) begin
          idle_armed <= 1'b0;
        end
        idle_reached <= (idle_limit != '0) && (idle_count >= idle_limit);
      end

      if (flush_request || (idle_armed && idle_reached && !event_commit_next)) begin
        flush_pending <= 1'b1;
      end else if (flush_end) begin
        flush_pending <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      header_take     <= 1'b0;
      end_take        <= 1'b0;
      decision_valid  <= 1'b0;
      elim_start      <= 1'b0;
      job_push        <= 1'b0;
      release_push    <= 1'b0;
      event_commit    <= 1'b0;
      event_length    <= 1'b0;
      event_stale     <= 1'b0;
      event_redundant <= 1'b0;
      event_release   <= 1'b0;
      event_lost      <= 1'b0;
    end else begin
      header_take     <= header_take_next;
      end_take        <= end_take_next;
      decision_valid  <= decision_next;
      elim_start      <= start_packet || start_sweep;
      job_push        <= job_next;
      release_push    <= release_next;
      event_commit    <= event_commit_next;
      event_length    <= event_length_next;
      event_stale     <= event_stale_next;
      event_redundant <= event_redundant_next;
      event_release   <= release_next;
      event_lost      <= event_lost_next;
    end
  end

  always_ff @(posedge clk) begin
    if (decision_next) begin
      decision_store <= packet_stored;
      decision_slot  <= packet_slot;
    end
    if (start_packet || start_sweep) begin
      elim_sweep        <= start_sweep;
      elim_sweep_column <= pointer[COLUMN_BITS-1:0];
    end
    if (job_next) begin
      job_dest    <= job_dest_next;
      job_scale   <= job_scale_next;
      job_count   <= job_count_next;
      job_discard <= job_discard_next;
    end
    if (release_next) begin
      release_seq  <= pointer;
      release_slot <= release_slot_next;
    end
  end

  assign elim_base       = base[COLUMN_BITS-1:0];
  assign elim_pivoted    = pivoted;
  assign window_empty    = empty;
  assign flush_busy      = flush_pending;
  assign window_base     = base;
  assign release_pointer = pointer;

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  assert property (@(posedge clk) disable iff (reset) !(elim_done && !item_running));
  assert property (@(posedge clk) disable iff (reset) span <= SPAN_BITS'(COLUMNS));
  assert property (@(posedge clk) disable iff (reset) !(pivot && (sweep_start || sweep_commit || retire || range_retire)));
  assert property (@(posedge clk) disable iff (reset) !(pivot && scan_lead_left));
  assert property (@(posedge clk) disable iff (reset) !(range_retire && |(range_mask & ~pivoted)));
  assert property (@(posedge clk) disable iff (reset) !(range_retire && ($countones(range_mask) != int'(range_count))));
  assert property (@(posedge clk) disable iff (reset) !(range_retire && ((span == '0) || !newer(slide_distance))));
  assert property (@(posedge clk) disable iff (reset) !(scan_active && (scan_left == '0)));

endmodule
