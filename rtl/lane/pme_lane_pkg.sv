// Scan lane types

package pme_lane_pkg;

  localparam int CONTEXTS = 4;

  // Span record kinds
  localparam logic [1:0] KIND_CARD  = 2'd0;
  localparam logic [1:0] KIND_IDENT = 2'd1;
  localparam logic [1:0] KIND_GUARD = 2'd2;
  localparam logic [1:0] KIND_OPEN  = 2'd3;

  // Span record types
  localparam logic [1:0] RECORD_SPAN = 2'd0;
  localparam logic [1:0] RECORD_DONE = 2'd1;

  // Transition word
  typedef struct packed {
    logic [7:0]  label;
    logic [11:0] target;
    logic [3:0]  type_code;
    logic [7:0]  attach;
  } edge_t;

  // Low 14 bits of the flow state
  typedef struct packed {
    logic       carry;
    logic [4:0] count;
    logic [3:0] luhn_a;
    logic [3:0] luhn_b;
  } carry_t;

  // Pending-match slot
  //
  // A slot that closes with a span keeps the span in prov_end (first byte)
  // and conf_end (last byte) until it is queued. Both fields are unused by a
  // candidate that opens in the slot meanwhile, because it needs at least
  // nine digits before it sets a point, and its context stops issuing after
  // one more byte while a span waits.
  //
  // An identifier slot holds its form in grouped (a separator followed its
  // third digit, so one must follow its fifth) and form_unknown (a restored
  // slot, which cannot tell whether a separator followed its third digit).
  //
  // The three flags lead, so that the rest (the body) is one field range
  // that the tracking ring clocks only while the slot is in use.
  typedef struct packed {
    logic        active;
    logic        span_pending;
    logic        span_open;
    logic        ident;
    logic [14:0] first;
    logic [4:0]  count;
    logic [3:0]  luhn_a;
    logic [3:0]  luhn_b;
    logic        grouped;
    logic        form_unknown;
    logic        prov_valid;
    logic [14:0] prov_end;
    logic        prov_mask;
    logic        conf_valid;
    logic [14:0] conf_end;
    logic        conf_mask;
    logic        span_ident;
  } slot_t;

  localparam int SLOT_BODY_BITS = $bits(slot_t) - 3;

  // Context tracking state besides the slots
  //
  // The guard addresses come last, as the field range that the tracking
  // ring clocks only while the context is in guard or has a guard span.
  typedef struct packed {
    logic             guard;
    logic             guard_span_pending;
    logic [2:0]       history_count;
    logic [4:0][14:0] history;
    logic             done_pending;
    carry_t           saved;
    logic [14:0]      guard_first;
    logic [14:0]      guard_span_first;
    logic [14:0]      guard_span_last;
  } track_t;

  localparam int GUARD_ADDRESS_BITS = 45;

endpackage
