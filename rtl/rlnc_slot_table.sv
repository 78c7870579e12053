// ============================================================================
// rlnc_slot_table.sv  Payload slot ownership, access counts, free pick
// ============================================================================

module rlnc_slot_table
  import rlnc_pkg::*;
(
  input  logic                                clk,
  input  logic                                reset,

  input  logic                                allocate,
  input  logic [SLOT_BITS-1:0]                allocate_slot,
  input  logic                                unallocate,
  input  logic [SLOT_BITS-1:0]                unallocate_slot,
  input  logic                                retired_free,
  input  logic [SLOT_BITS-1:0]                retired_free_slot,
  input  logic                                job_add,
  input  logic [SLOT_BITS-1:0]                job_add_slot,
  input  logic                                release_add,
  input  logic [SLOT_BITS-1:0]                release_add_slot,

  input  logic                                fill_done,
  input  logic [SLOT_BITS-1:0]                fill_slot,
  input  logic                                factor_push,
  input  logic [SLOT_BITS-1:0]                factor_slot,
  input  logic [ROWS_PER_PASS-1:0]            source_done,
  input  logic [SLOT_BITS*ROWS_PER_PASS-1:0]  source_done_slots,
  input  logic                                job_done,
  input  logic [SLOT_BITS-1:0]                job_done_dest,
  input  logic                                release_read_done,
  input  logic [SLOT_BITS-1:0]                release_read_slot,

  input  logic [SLOT_BITS-1:0]                query_slot,
  output logic                                query_write_idle,

  output logic                                pick_valid,
  output logic [SLOT_BITS-1:0]                pick_slot
);

  localparam int R          = ROWS_PER_PASS;
  localparam int COUNT_BITS = 4;

  // ---------------------------------------------------------------------------
  // Reported events
  // ---------------------------------------------------------------------------

  // Completions are registered on entry. A late decrement only keeps a slot
  // busy one cycle longer. Factor pushes only name slots of pivoted columns,
  // which are allocated, so their late increment cannot free a slot either.

  logic                          fill_done_q;
  logic [SLOT_BITS-1:0]          fill_slot_q;
  logic                          factor_push_q;
  logic [SLOT_BITS-1:0]          factor_slot_q;
  logic [R-1:0]                  source_done_q;
  logic [SLOT_BITS*R-1:0]        source_done_slots_q;
  logic                          job_done_q;
  logic [SLOT_BITS-1:0]          job_done_dest_q;
  logic                          release_read_done_q;
  logic [SLOT_BITS-1:0]          release_read_slot_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_done_q         <= 1'b0;
      factor_push_q       <= 1'b0;
      source_done_q       <= '0;
      job_done_q          <= 1'b0;
      release_read_done_q <= 1'b0;
    end else begin
      fill_done_q         <= fill_done;
      factor_push_q       <= factor_push;
      source_done_q       <= source_done;
      job_done_q          <= job_done;
      release_read_done_q <= release_read_done;
    end
  end

  always_ff @(posedge clk) begin
    fill_slot_q         <= fill_slot;
    factor_slot_q       <= factor_slot;
    source_done_slots_q <= source_done_slots;
    job_done_dest_q     <= job_done_dest;
    release_read_slot_q <= release_read_slot;
  end

  // ---------------------------------------------------------------------------
  // Per-slot state
  // ---------------------------------------------------------------------------

  // Reads count factor pushes and releases against source passes and release
  // reads, writes count job pushes against job completions. Each slot
  // appears at most once per job, so a count stays below the jobs that can be
  // queued, running or awaiting commit at once.

  logic [SLOTS-1:0]      allocated;
  logic [SLOTS-1:0]      filling;
  logic [COUNT_BITS-1:0] read_count  [SLOTS];
  logic [COUNT_BITS-1:0] write_count [SLOTS];
  logic [SLOTS-1:0]      write_idle;
  logic [SLOTS-1:0]      free;

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    localparam logic [SLOT_BITS-1:0] SLOT = SLOT_BITS'(s);

    logic [2:0]            read_add;
    logic [2:0]            read_sub;
    logic [COUNT_BITS-1:0] read_next;
    logic                  write_add;
    logic                  write_sub;

    always_comb begin
      read_add = 3'(factor_push_q && (factor_slot_q == SLOT))
               + 3'(release_add && (release_add_slot == SLOT));
      read_sub = 3'(release_read_done_q && (release_read_slot_q == SLOT));
      for (int l = 0; l < R; l++) begin
        read_sub = read_sub + 3'(source_done_q[l] && (source_done_slots_q[SLOT_BITS*l +: SLOT_BITS] == SLOT));
      end
      read_next = read_count[s] + COUNT_BITS'(read_add) - COUNT_BITS'(read_sub);
    end

    assign write_add = job_add && (job_add_slot == SLOT);
    assign write_sub = job_done_q && (job_done_dest_q == SLOT);

    always_ff @(posedge clk) begin
      if (reset) begin
        allocated[s]   <= 1'b0;
        filling[s]     <= 1'b0;
        read_count[s]  <= '0;
        write_count[s] <= '0;
      end else begin
        if (allocate && (allocate_slot == SLOT)) begin
          allocated[s] <= 1'b1;
          filling[s]   <= 1'b1;
        end else begin
          if ((unallocate && (unallocate_slot == SLOT)) || (retired_free && (retired_free_slot == SLOT))) begin
            allocated[s] <= 1'b0;
          end
          if (fill_done_q && (fill_slot_q == SLOT)) begin
            filling[s] <= 1'b0;
          end
        end
        read_count[s]  <= read_next;
        write_count[s] <= write_count[s] + COUNT_BITS'(write_add) - COUNT_BITS'(write_sub);
      end
    end

    assign write_idle[s] = (write_count[s] == '0);
    assign free[s]       = !allocated[s] && !filling[s] && (read_count[s] == '0) && write_idle[s];

    assert property (@(posedge clk) disable iff (reset)
                     !((read_count[s] == '1) && (read_add != '0)));
    assert property (@(posedge clk) disable iff (reset)
                     !((write_count[s] == '1) && write_add));
    assert property (@(posedge clk) disable iff (reset)
                     !(retired_free && (retired_free_slot == SLOT) && !allocated[s]));
    assert property (@(posedge clk) disable iff (reset)
                     !(retired_free && unallocate && (retired_free_slot == SLOT) && (unallocate_slot == SLOT)));
  end

  // ---------------------------------------------------------------------------
  // Write idle of the queried slot
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    query_write_idle <= write_idle[query_slot];
  end

  // ---------------------------------------------------------------------------
  // Free pick
  // ---------------------------------------------------------------------------

  // The pick is two cycles behind the counts. Only an allocation takes a free
  // slot, and allocations are many cycles apart.

  logic [SLOTS-1:0]     free_q;
  logic [SLOT_BITS-1:0] lowest_free;

  // Lowest free slot, as a tree of (found, index) pairs
  always_comb begin
    logic                 found [SLOTS];
    logic [SLOT_BITS-1:0] index [SLOTS];
    for (int s = 0; s < SLOTS; s++) begin
      found[s] = free_q[s];
      index[s] = '0;
    end
    for (int level = 0; level < SLOT_BITS; level++) begin
      for (int n = 0; n < (SLOTS >> (level + 1)); n++) begin
        index[n] = found[2*n] ? index[2*n] : (index[2*n+1] | SLOT_BITS'(1 << level));
        found[n] = found[2*n] || found[2*n+1];
      end
    end
    lowest_free = index[0];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      free_q     <= '0;
      pick_valid <= 1'b0;
    end else begin
      free_q     <= free;
      pick_valid <= |free_q;
    end
  end

  always_ff @(posedge clk) begin
    pick_slot <= lowest_free;
  end

endmodule
