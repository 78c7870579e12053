// ============================================================================
// rlnc_column_table.sv  Pivot, resolved, swept and slot per column
// ============================================================================

module rlnc_column_table
  import rlnc_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,

  input  logic                          pivot,
  input  logic [COLUMN_BITS-1:0]        pivot_column,
  input  logic [SLOT_BITS-1:0]          pivot_slot,
  input  logic                          pivot_resolved,

  input  logic                          sweep_start,
  input  logic                          sweep_commit,
  input  logic [COLUMN_BITS-1:0]        sweep_column,
  input  logic                          sweep_resolved,

  input  logic                          retire,
  input  logic [COLUMNS-1:0]            base_select,
  input  logic [COLUMNS-1:0]            pointer_select,
  input  logic                          range_retire,
  input  logic [COLUMNS-1:0]            range_mask,
  input  logic [COLUMN_BITS-1:0]        scan_column,

  output logic [COLUMNS-1:0]            pivoted,
  output logic [COLUMNS-1:0]            resolved,
  output logic [SLOT_BITS*COLUMNS-1:0]  slots,

  output logic                          base_pivoted,
  output logic [SLOT_BITS-1:0]          base_slot,
  output logic                          pointer_pivoted,
  output logic                          pointer_resolved,
  output logic                          pointer_swept,
  output logic [SLOT_BITS-1:0]          pointer_slot,
  output logic [SLOT_BITS-1:0]          scan_slot,
  output logic                          empty
);

  logic [COLUMNS-1:0] swept;
  logic [COLUMNS-1:0] pivot_select;
  logic [COLUMNS-1:0] sweep_select;
  logic [COLUMNS-1:0] scan_select;
  logic [COLUMNS-1:0] retire_select;

  always_comb begin
    pivot_select = '0;
    sweep_select = '0;
    scan_select  = '0;
    pivot_select[pivot_column] = 1'b1;
    sweep_select[sweep_column] = 1'b1;
    scan_select[scan_column]   = 1'b1;
  end

  assign retire_select = ({COLUMNS{retire}} & base_select) | ({COLUMNS{range_retire}} & range_mask);

  // ---------------------------------------------------------------------------
  // Flags
  // ---------------------------------------------------------------------------

  // A new pivot may add an entry to every older row, so it marks every other
  // row as not swept. The new row itself was reduced against all pivots.

  always_ff @(posedge clk) begin
    if (reset) begin
      pivoted  <= '0;
      resolved <= '0;
      swept    <= '0;
    end else begin
      if (pivot) begin
        pivoted  <= pivoted | pivot_select;
        resolved <= pivot_resolved ? (resolved | pivot_select) : resolved;
        swept    <= pivot_select;
      end

      if (sweep_start) begin
        swept <= swept | sweep_select;
      end

      if (sweep_commit && sweep_resolved) begin
        resolved <= resolved | sweep_select;
      end

      if (retire || range_retire) begin
        pivoted  <= pivoted & ~retire_select;
        resolved <= resolved & ~retire_select;
        swept    <= swept & ~retire_select;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < COLUMNS; c++) begin
      if (pivot && pivot_select[c]) begin
        slots[SLOT_BITS*c +: SLOT_BITS] <= pivot_slot;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Base, pointer and scan views
  // ---------------------------------------------------------------------------

  logic [SLOT_BITS-1:0] base_slot_select;
  logic [SLOT_BITS-1:0] pointer_slot_select;
  logic [SLOT_BITS-1:0] scan_slot_select;

  always_comb begin
    base_slot_select    = '0;
    pointer_slot_select = '0;
    scan_slot_select    = '0;
    for (int c = 0; c < COLUMNS; c++) begin
      base_slot_select    = base_slot_select    | ({SLOT_BITS{base_select[c]}}    & slots[SLOT_BITS*c +: SLOT_BITS]);
      pointer_slot_select = pointer_slot_select | ({SLOT_BITS{pointer_select[c]}} & slots[SLOT_BITS*c +: SLOT_BITS]);
      scan_slot_select    = scan_slot_select    | ({SLOT_BITS{scan_select[c]}}    & slots[SLOT_BITS*c +: SLOT_BITS]);
    end
  end

  always_ff @(posedge clk) begin
    base_slot    <= base_slot_select;
    pointer_slot <= pointer_slot_select;
    scan_slot    <= scan_slot_select;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      base_pivoted     <= 1'b0;
      pointer_pivoted  <= 1'b0;
      pointer_resolved <= 1'b0;
      pointer_swept    <= 1'b0;
      empty            <= 1'b1;
    end else begin
      base_pivoted     <= |(pivoted & base_select);
      pointer_pivoted  <= |(pivoted & pointer_select);
      pointer_resolved <= |(resolved & pointer_select);
      pointer_swept    <= |(swept & pointer_select);
      empty            <= ~|pivoted;
    end
  end

endmodule
