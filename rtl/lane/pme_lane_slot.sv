// Match slot byte step

module pme_lane_slot
  import pme_lane_pkg::*;
(
  input  slot_t       slot,
  input  logic        byte_step,
  input  logic        end_step,
  input  logic        is_digit,
  input  logic [3:0]  digit,
  input  logic [3:0]  doubled,
  input  logic [1:0]  card_part,
  input  logic [1:0]  ident_part,
  input  logic [14:0] fifth_address,
  input  logic        fifth_valid,
  input  logic [14:0] last_address,
  output slot_t       next
);

  function automatic logic [3:0] add_mod10(input logic [3:0] a, input logic [3:0] b);
    logic [4:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    if (sum >= 5'd10) begin
      sum = sum - 5'd10;
    end
    return sum[3:0];
  endfunction

  logic        confirm;
  logic        conf_valid;
  logic [14:0] conf_end;
  logic        conf_mask;
  logic        kind_end;
  logic        separator_fits;
  logic        form_break;
  logic [4:0]  count;
  logic [3:0]  luhn_a;
  logic [3:0]  luhn_b;
  logic        card_point;
  logic        ident_point;
  logic        point;
  logic        limit;
  logic        close;
  logic        send;
  logic        leading_only;

  // Confirm or drop the provisional point
  assign confirm    = slot.prov_valid && !is_digit;
  assign conf_valid = confirm ? 1'b1 : slot.conf_valid;
  assign conf_end   = confirm ? slot.prov_end : slot.conf_end;
  assign conf_mask  = confirm ? slot.prov_mask : slot.conf_mask;

  // End on the kind
  assign kind_end = slot.ident ? (ident_part == 2'd0) : (card_part == 2'd0);

  // Count the digit and step both Luhn sums
  assign count  = slot.count + 5'd1;
  assign luhn_a = add_mod10(slot.luhn_b, digit);
  assign luhn_b = add_mod10(slot.luhn_a, doubled);

  // Find the accepting point and length limit
  assign card_point  = !slot.ident && count >= 5'd12 && count <= 5'd19 && luhn_a == 4'd0;
  assign ident_point = slot.ident && count == 5'd9 && ident_part == 2'd3;
  assign point       = is_digit && !kind_end && (card_point || ident_point);
  assign limit       = is_digit && (slot.ident ? count == 5'd10 : count == 5'd20);

  // End an identifier whose own form breaks. It takes a separator only after
  // its third and fifth digits, both or neither. A restored slot whose form
  // is unknown leaves the fifth digit to the byte's identifier part, which
  // then covers no other identifier.
  assign separator_fits = slot.count == 5'd3 ? !slot.grouped : slot.count == 5'd5 && (slot.grouped || slot.form_unknown);
  assign form_break     = slot.ident && (is_digit ? slot.count == 5'd5 && slot.grouped : !separator_fits);

  // Close, with a span when a confirmed point lies in the packet
  assign close = kind_end || limit || form_break;
  assign send  = close && conf_valid && conf_mask;

  // Find a card that still has only leading digits, none of which it masks
  assign leading_only = !slot.ident && slot.count <= 5'd6;

  always_comb begin
    next = slot;

    // Mark every slot that is open at the packet end, with or without a span
    if (end_step) begin
      next.span_open = slot.active;
    end

    if (end_step && slot.active) begin
      next.active       = 1'b0;
      next.span_pending = !leading_only;
      next.prov_end     = slot.first;
      next.conf_end     = last_address;
    end

    if (byte_step && slot.active) begin
      next.prov_valid = 1'b0;
      next.conf_valid = conf_valid;
      next.conf_end   = conf_end;
      next.conf_mask  = conf_mask;

      if (is_digit) begin
        next.count  = count;
        next.luhn_a = luhn_a;
        next.luhn_b = luhn_b;
      end

      // Follow the identifier's form
      if (!is_digit && slot.count == 5'd3) begin
        next.grouped      = 1'b1;
        next.form_unknown = 1'b0;
      end
      if (!is_digit && slot.count == 5'd5) begin
        next.grouped      = 1'b0;
        next.form_unknown = 1'b0;
      end

      // An identifier opens only after a byte that is not a digit, so one
      // that opens at a restored slot's first byte shows that a separator
      // followed the carried digits
      if (is_digit && ident_part == 2'd2 && slot.form_unknown) begin
        next.grouped      = slot.count == 5'd3;
        next.form_unknown = 1'b0;
      end

      if (close) begin
        next.active = 1'b0;
      end

      if (send) begin
        next.span_pending = 1'b1;
        next.span_open    = 1'b0;
        next.span_ident   = slot.ident;
        next.prov_end     = slot.first;
      end

      // Set the point last. It never falls on a byte that closes the slot,
      // and it is the latest select of prov_end, through the Luhn sums.
      if (point) begin
        next.prov_valid = 1'b1;
        next.prov_end   = fifth_address;
        next.prov_mask  = fifth_valid;
      end
    end
  end

endmodule
