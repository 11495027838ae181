// Direct-mapped tag store of 128 entries in flops, with the one-cycle lookup.
module dsc_tags (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic next_valid,
  input  logic [6:0] next_index,
  input  logic [127:0] next_select,
  input  logic [12:0] next_tag,
  input  logic [1:0] next_unit,
  input  logic next_last,
  output logic next_take,

  input  logic miss_room,

  output logic look_valid,
  output logic look_done,
  output logic look_hit,
  output logic look_pending,
  output logic look_takeover,
  output logic [6:0] look_index,
  output logic [12:0] look_tag,
  output logic [1:0] look_unit,
  output logic look_last,

  input  logic unpin_valid,
  input  logic [6:0] unpin_index,
  input  logic complete_valid,
  input  logic [6:0] complete_index,
  input  logic invalidate
);

  localparam int ENTRIES = 128;
  localparam int ENTRY_WIDTH = 18;

  typedef struct packed {
    logic [12:0] tag;
    logic valid;
    logic pending;
    logic [2:0] count;
  } entry_t;

  // LOOKUP REGISTERS
  logic look_valid_q;
  logic [ENTRIES-1:0] look_select_q;
  logic [6:0] look_index_q;
  logic [12:0] look_tag_q;
  logic [1:0] look_unit_q;
  logic look_last_q;
  entry_t current_q;                               // entry look_index_q as it stands this cycle

  // DECISION
  // Only current_q, the compare and the select of its next value form the lookup loop. The 128-way read is
  // done a cycle ahead on the next index, and the entry writes are driven from the decision without feeding back.
  logic present_match;
  logic hit;
  logic takeover;

  assign present_match = (current_q.valid || current_q.pending) && (current_q.tag == look_tag_q);
  assign hit = look_valid_q && present_match;
  assign takeover = look_valid_q && !present_match && (current_q.count == '0) && miss_room;
  assign next_take = !look_valid_q || hit || takeover;

  assign look_valid = look_valid_q;
  assign look_done = hit || takeover;
  assign look_hit = hit;
  assign look_pending = !current_q.valid;
  assign look_takeover = takeover;
  assign look_index = look_index_q;
  assign look_tag = look_tag_q;
  assign look_unit = look_unit_q;
  assign look_last = look_last_q;

  // ENTRY STATE
  entry_t [ENTRIES-1:0] entry_state;

  // READ AHEAD
  // The next entry is read from a one-hot select that the walk decodes a cycle earlier.
  entry_t next_read;

  always_comb begin
    next_read = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      next_read = next_read | (entry_state[e] & {ENTRY_WIDTH{next_select[e]}});
    end
  end

  // BYPASS
  // Unpins, completions and invalidation of this cycle are applied to both candidates by index compare, as the
  // entry flops will see them. The lookup's own write is applied only when the next index repeats the current one.
  logic next_unpin;
  logic next_complete;
  logic next_repeat;
  logic current_unpin;
  logic current_complete;
  entry_t next_updated;
  entry_t current_updated;
  entry_t next_bypassed;

  assign next_unpin = unpin_valid && (unpin_index == next_index);
  assign next_complete = complete_valid && (complete_index == next_index);
  assign next_repeat = look_valid_q && (look_index_q == next_index);
  assign current_unpin = unpin_valid && (unpin_index == look_index_q);
  assign current_complete = complete_valid && (complete_index == look_index_q);

  assign next_updated.tag = next_read.tag;
  assign next_updated.valid = (next_read.valid && !invalidate) || next_complete;
  assign next_updated.pending = next_read.pending && !next_complete && !invalidate;
  assign next_updated.count = next_read.count - 3'(next_unpin);

  assign current_updated.tag = current_q.tag;
  assign current_updated.valid = (current_q.valid && !invalidate) || current_complete;
  assign current_updated.pending = current_q.pending && !current_complete && !invalidate;
  assign current_updated.count = current_q.count - 3'(current_unpin);

  assign next_bypassed.tag = (next_repeat && takeover) ? look_tag_q : next_updated.tag;
  assign next_bypassed.valid = next_updated.valid && !(next_repeat && takeover);
  assign next_bypassed.pending = next_updated.pending || (next_repeat && takeover);
  assign next_bypassed.count = (next_repeat && takeover) ? 3'd1 : next_updated.count + 3'(next_repeat && hit);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      look_valid_q <= 1'b0;
      look_tag_q <= '0;
    end else if (next_take) begin
      look_valid_q <= next_valid;
      look_tag_q <= next_tag;
    end
  end

  // The 128-bit select is loaded through a clock gate, so next_take drives one enable instead of 128 muxes.
  logic select_clk;

  dsc_clock_gate u_select_gate (
    .clk(clk),
    .enable(next_take || !rst_n),
    .scan_en(scan_en),
    .gclk(select_clk)
  );

  always_ff @(posedge select_clk) begin
    if (!rst_n) begin
      look_select_q <= '0;
    end else begin
      look_select_q <= next_select;
    end
  end

  always_ff @(posedge clk) begin
    if (next_take) begin
      look_index_q <= next_index;
      look_unit_q <= next_unit;
      look_last_q <= next_last;
      current_q <= next_bypassed;
    end else begin
      current_q <= current_updated;
    end
  end

  // ENTRIES
  logic [ENTRIES-1:0] unpin_select;
  logic [ENTRIES-1:0] complete_select;

  assign unpin_select = unpin_valid ? (ENTRIES'(1) << unpin_index) : '0;
  assign complete_select = complete_valid ? (ENTRIES'(1) << complete_index) : '0;

  for (genvar e = 0; e < ENTRIES; e++) begin : entry
    logic pin;
    logic take;
    logic state_enable;
    logic tag_enable;
    logic state_clk;
    logic tag_clk;
    logic valid_q;
    logic pending_q;
    logic [2:0] count_q;
    logic [12:0] tag_q;

    assign pin = look_select_q[e] && hit;
    assign take = look_select_q[e] && takeover;

    // The gate enables leave out the tag compare, which arrives too late for 256 gates. The state gate opens
    // on every lookup of the entry, where the D inputs keep the state unless it pins or takes. The tag gate
    // opens on every lookup that could take the entry, and a hit among those writes back the same tag.
    assign state_enable = (look_valid_q && look_select_q[e]) || unpin_select[e] || complete_select[e] || invalidate;
    assign tag_enable = look_valid_q && look_select_q[e] && (current_q.count == '0) && miss_room;

    // Reset is ORed into both enables, or a gated entry would keep its state through reset.
    dsc_clock_gate u_state_gate (
      .clk(clk),
      .enable(state_enable || !rst_n),
      .scan_en(scan_en),
      .gclk(state_clk)
    );

    dsc_clock_gate u_tag_gate (
      .clk(clk),
      .enable(tag_enable || !rst_n),
      .scan_en(scan_en),
      .gclk(tag_clk)
    );

    // A pin and an unpin in one cycle leave the count as it is.
    always_ff @(posedge state_clk) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
        pending_q <= 1'b0;
        count_q <= '0;
      end else if (take) begin
        valid_q <= 1'b0;
        pending_q <= 1'b1;
        count_q <= 3'd1;
      end else begin
        valid_q <= (valid_q && !invalidate) || complete_select[e];
        pending_q <= pending_q && !complete_select[e] && !invalidate;
        count_q <= count_q + 3'(pin) - 3'(unpin_select[e]);
      end
    end

    always_ff @(posedge tag_clk) begin
      tag_q <= look_tag_q;
    end

    assign entry_state[e] = {tag_q, valid_q, pending_q, count_q};
  end

endmodule
