// ============================================================================
// qar_slice_update.sv
// Record resolution of one slice operation
// ============================================================================

module qar_slice_update (
  input  logic [255:0] record_in,
  input  logic         op_ack,
  input  logic         op_reject,
  input  logic         op_fill,
  input  logic         op_cancel,
  input  logic         op_register,
  input  logic         op_repeat,
  input  logic         op_side,
  input  logic [31:0]  op_sequence,
  input  logic [71:0]  op_slot,
  input  logic [15:0]  op_price,
  output logic [255:0] record_out,
  output logic         duplicate,
  output logic [2:0]   result,
  output logic [1:0]   slot,
  output logic [15:0]  remaining,
  output logic         price_differs
);

  // --------------------------------------------------------------------------
  // Record fields
  // --------------------------------------------------------------------------

  logic [31:0] last_sequence;
  logic [71:0] live;
  logic [71:0] pend;
  logic [71:0] repl;
  logic        live_valid;
  logic        pend_valid;
  logic        repl_valid;
  logic        repl_by;
  logic        live_claim;
  logic        repl_claim;
  logic        pend_reject;
  logic        sequence_valid;

  assign last_sequence  = record_in[31:0];
  assign live           = record_in[103:32];
  assign pend           = record_in[175:104];
  assign repl           = record_in[247:176];
  assign live_valid     = record_in[248];
  assign pend_valid     = record_in[249];
  assign repl_valid     = record_in[250];
  assign repl_by        = record_in[251];
  assign live_claim     = record_in[252];
  assign repl_claim     = record_in[253];
  assign pend_reject    = record_in[254];
  assign sequence_valid = record_in[255];

  // --------------------------------------------------------------------------
  // Version comparisons
  // --------------------------------------------------------------------------

  // Only the sign of each serial difference is formed, from the top bits and
  // a compare of the low bits, and equality has its own comparator, so every
  // flag of a slot settles in parallel.
  logic [7:0] version;
  logic       live_distance_sign;
  logic       pend_distance_sign;
  logic       repl_distance_sign;
  logic       repl_live_distance_sign;
  logic       live_low_equal;
  logic       pend_low_equal;
  logic       repl_low_equal;
  logic       repl_live_low_equal;
  logic       live_equal;
  logic       pend_equal;
  logic       repl_equal;
  logic       repl_live_equal;

  assign version                 = op_slot[7:0];
  assign live_distance_sign      = version[7] ^ live[7] ^ (version[6:0] < live[6:0]);
  assign pend_distance_sign      = version[7] ^ pend[7] ^ (version[6:0] < pend[6:0]);
  assign repl_distance_sign      = version[7] ^ repl[7] ^ (version[6:0] < repl[6:0]);
  assign repl_live_distance_sign = repl[7] ^ live[7] ^ (repl[6:0] < live[6:0]);
  assign live_low_equal          = version[6:0] == live[6:0];
  assign pend_low_equal          = version[6:0] == pend[6:0];
  assign repl_low_equal          = version[6:0] == repl[6:0];
  assign repl_live_low_equal     = repl[6:0] == live[6:0];
  assign live_equal              = live_low_equal & (version[7] == live[7]);
  assign pend_equal              = pend_low_equal & (version[7] == pend[7]);
  assign repl_equal              = repl_low_equal & (version[7] == repl[7]);
  assign repl_live_equal         = repl_live_low_equal & (repl[7] == live[7]);

  logic live_match;
  logic pend_match;
  logic repl_match;
  logic any_match;
  logic newer_than_live;
  logic newer_than_pend;
  logic newer_than_repl;
  logic newer_than_all;
  logic newer_than_held;
  logic older_than_live;
  logic repl_newer_than_live;
  logic live_newer_than_repl;

  assign live_match           = live_valid & live_equal;
  assign pend_match           = pend_valid & pend_equal;
  assign repl_match           = repl_valid & repl_equal;
  assign any_match            = live_match | pend_match | repl_match;
  assign newer_than_live      = ~live_equal & ~live_distance_sign;
  assign newer_than_pend      = ~pend_equal & ~pend_distance_sign;
  assign newer_than_repl      = ~repl_equal & ~repl_distance_sign;
  assign older_than_live      = live_valid & live_distance_sign & ~live_low_equal;
  assign repl_newer_than_live = ~repl_live_equal & ~repl_live_distance_sign;
  assign live_newer_than_repl = repl_live_distance_sign & ~repl_live_low_equal;

  // A version newer than every valid slot matches none of them. A claim by
  // an ack, fill or cancel looks past a reject claim in PEND, because the
  // version that it names can be older than the rejected one.
  assign newer_than_all  = (~live_valid | newer_than_live)
                         & (~pend_valid | newer_than_pend)
                         & (~repl_valid | newer_than_repl);
  assign newer_than_held = (~live_valid | newer_than_live)
                         & (~pend_valid | pend_reject | newer_than_pend)
                         & (~repl_valid | newer_than_repl);

  // --------------------------------------------------------------------------
  // Sequence check
  // --------------------------------------------------------------------------

  logic sequence_distance_sign;
  logic sequence_above;

  assign sequence_distance_sign = op_sequence[31] ^ last_sequence[31]
                                ^ (op_sequence[30:0] < last_sequence[30:0]);
  assign sequence_above         = (op_sequence != last_sequence) & ~sequence_distance_sign;
  assign duplicate              = op_repeat & sequence_valid & ~sequence_above;

  // --------------------------------------------------------------------------
  // Remembered rejects
  // --------------------------------------------------------------------------

  // A PEND reject claim p keeps a mask in its slot bits [71:8], bit i for
  // version p - 1 - i. One difference, version less p, gives both the shift
  // of a newer claim and the bit of an older version, which is its inverse.
  logic [63:0]  reject_mask;
  logic [7:0]   pend_distance;
  logic [7:0]   shift;
  logic [127:0] mask_moved;
  logic [63:0]  claim_mask;
  logic         claim_drops;
  logic [5:0]   older_bit;
  logic         older_than_pend;
  logic         in_window;
  logic [63:0]  older_select;
  logic [63:0]  older_lookup;
  logic         older_remembered;

  assign reject_mask   = pend[71:8];
  assign pend_distance = version - pend[7:0];
  assign shift         = pend_distance - 8'd1;
  assign mask_moved    = {63'd0, reject_mask, 1'b1} << shift[5:0];
  assign claim_mask    = {64{pend_reject & ~shift[7] & ~shift[6]}} & mask_moved[63:0];
  assign claim_drops   = pend_reject & (shift[6] | (|mask_moved[127:64]));

  assign older_bit        = ~pend_distance[5:0];
  assign older_than_pend  = pend_reject & pend_distance[7] & (|pend_distance[6:0]);
  assign in_window        = pend_distance[6];
  assign older_select     = 64'd1 << older_bit;
  assign older_lookup     = reject_mask >> older_bit;
  assign older_remembered = older_lookup[0];

  // --------------------------------------------------------------------------
  // Size arithmetic
  // --------------------------------------------------------------------------

  // Each size field has its own unit, and the operand slot of a fill or a
  // cancel holds the quantity on its side and zero on the other. No side
  // select then sits in front of the carry chains.
  logic [15:0] bid_operand;
  logic [15:0] ask_operand;

  assign bid_operand = op_slot[39:24];
  assign ask_operand = op_slot[71:56];

  // Fill and cancel on an unclaimed slot
  logic [15:0] live_bid_drawn;
  logic [15:0] live_ask_drawn;
  logic [15:0] pend_bid_drawn;
  logic [15:0] pend_ask_drawn;
  logic [15:0] repl_bid_drawn;
  logic [15:0] repl_ask_drawn;
  logic        live_bid_short;
  logic        live_ask_short;
  logic        pend_bid_short;
  logic        pend_ask_short;
  logic        repl_bid_short;
  logic        repl_ask_short;

  assign {live_bid_short, live_bid_drawn} = {1'b0, live[39:24]} - {1'b0, bid_operand};
  assign {live_ask_short, live_ask_drawn} = {1'b0, live[71:56]} - {1'b0, ask_operand};
  assign {pend_bid_short, pend_bid_drawn} = {1'b0, pend[39:24]} - {1'b0, bid_operand};
  assign {pend_ask_short, pend_ask_drawn} = {1'b0, pend[71:56]} - {1'b0, ask_operand};
  assign {repl_bid_short, repl_bid_drawn} = {1'b0, repl[39:24]} - {1'b0, bid_operand};
  assign {repl_ask_short, repl_ask_drawn} = {1'b0, repl[71:56]} - {1'b0, ask_operand};

  // Fill and cancel on a claimed slot
  logic [15:0] live_bid_added;
  logic [15:0] live_ask_added;
  logic [15:0] repl_bid_added;
  logic [15:0] repl_ask_added;
  logic        live_bid_overflow;
  logic        live_ask_overflow;
  logic        repl_bid_overflow;
  logic        repl_ask_overflow;

  assign {live_bid_overflow, live_bid_added} = {1'b0, live[39:24]} + {1'b0, bid_operand};
  assign {live_ask_overflow, live_ask_added} = {1'b0, live[71:56]} + {1'b0, ask_operand};
  assign {repl_bid_overflow, repl_bid_added} = {1'b0, repl[39:24]} + {1'b0, bid_operand};
  assign {repl_ask_overflow, repl_ask_added} = {1'b0, repl[71:56]} + {1'b0, ask_operand};

  // Registration on a claimed slot, registered size less the deficit
  logic [15:0] live_bid_net;
  logic [15:0] live_ask_net;
  logic [15:0] repl_bid_net;
  logic [15:0] repl_ask_net;
  logic        live_bid_deficit_over;
  logic        live_ask_deficit_over;
  logic        repl_bid_deficit_over;
  logic        repl_ask_deficit_over;

  assign {live_bid_deficit_over, live_bid_net} = {1'b0, bid_operand} - {1'b0, live[39:24]};
  assign {live_ask_deficit_over, live_ask_net} = {1'b0, ask_operand} - {1'b0, live[71:56]};
  assign {repl_bid_deficit_over, repl_bid_net} = {1'b0, bid_operand} - {1'b0, repl[39:24]};
  assign {repl_ask_deficit_over, repl_ask_net} = {1'b0, ask_operand} - {1'b0, repl[71:56]};

  // --------------------------------------------------------------------------
  // Candidate slot contents
  // --------------------------------------------------------------------------

  logic [71:0] live_drawn_slot;
  logic [71:0] live_grown_slot;
  logic [71:0] live_registered_slot;
  logic [71:0] pend_drawn_slot;
  logic [71:0] repl_drawn_slot;
  logic [71:0] repl_grown_slot;
  logic [71:0] repl_registered_slot;

  assign live_drawn_slot = {live_ask_drawn & {16{~live_ask_short}},
                            live[55:40],
                            live_bid_drawn & {16{~live_bid_short}},
                            live[23:0]};
  assign pend_drawn_slot = {pend_ask_drawn & {16{~pend_ask_short}},
                            pend[55:40],
                            pend_bid_drawn & {16{~pend_bid_short}},
                            pend[23:0]};
  assign repl_drawn_slot = {repl_ask_drawn & {16{~repl_ask_short}},
                            repl[55:40],
                            repl_bid_drawn & {16{~repl_bid_short}},
                            repl[23:0]};

  assign live_grown_slot = {live_ask_added | {16{live_ask_overflow}},
                            live[55:40],
                            live_bid_added | {16{live_bid_overflow}},
                            live[23:0]};
  assign repl_grown_slot = {repl_ask_added | {16{repl_ask_overflow}},
                            repl[55:40],
                            repl_bid_added | {16{repl_bid_overflow}},
                            repl[23:0]};

  assign live_registered_slot = {live_ask_net & {16{~live_ask_deficit_over}},
                                 op_slot[55:40],
                                 live_bid_net & {16{~live_bid_deficit_over}},
                                 op_slot[23:0]};
  assign repl_registered_slot = {repl_ask_net & {16{~repl_ask_deficit_over}},
                                 op_slot[55:40],
                                 repl_bid_net & {16{~repl_bid_deficit_over}},
                                 op_slot[23:0]};

  // --------------------------------------------------------------------------
  // Resolution cases
  // --------------------------------------------------------------------------

  // No two valid slots hold one version, so at most one match flag is set
  // and the cases below are exclusive without priority terms.
  logic op_event;
  logic fill_cancel;
  logic pend_registered;
  logic repl_swappable;
  logic keep_live_in_repl;

  assign op_event          = op_ack | op_reject | op_fill | op_cancel;
  assign fill_cancel       = op_fill | op_cancel;
  assign pend_registered   = pend_valid & ~pend_reject;
  assign repl_swappable    = repl_match & (~live_valid | repl_newer_than_live) & ~repl_claim;
  assign keep_live_in_repl = live_valid & (~repl_valid | live_newer_than_repl);

  // Ack
  logic ack_pend;
  logic ack_swap;

  assign ack_pend = op_ack & pend_match & ~pend_reject;
  assign ack_swap = op_ack & repl_swappable;

  // Claims
  logic claim;
  logic reject_claim;

  assign claim        = ((op_ack & ~ack_pend) | fill_cancel) & newer_than_held;
  assign reject_claim = op_reject & newer_than_all;

  // Fill and cancel
  logic live_hit;
  logic pend_hit;
  logic repl_hit;
  logic live_grow;
  logic live_draw;
  logic pend_draw;
  logic repl_grow;
  logic repl_draw;

  assign live_hit  = fill_cancel & live_match;
  assign pend_hit  = fill_cancel & pend_match & ~pend_reject;
  assign repl_hit  = fill_cancel & repl_match;
  assign live_grow = live_hit & live_claim;
  assign live_draw = live_hit & ~live_claim;
  assign pend_draw = pend_hit;
  assign repl_grow = repl_hit & repl_claim;
  assign repl_draw = repl_hit & ~repl_claim;

  // Reject
  logic reject_pend;
  logic reject_repl;

  assign reject_pend = op_reject & pend_match & ~pend_reject;
  assign reject_repl = op_reject & repl_swappable;

  // Reject of a version older than a PEND reject claim
  logic reject_remember;
  logic reject_unheld;

  // A reject older than a registered LIVE is stale, since every older
  // registration has arrived.
  logic reject_older;

  assign reject_older    = op_reject & ~any_match & older_than_pend & ~(older_than_live & ~live_claim);
  assign reject_remember = reject_older & in_window;
  assign reject_unheld   = reject_older & ~in_window;

  // Registration
  logic register_live;
  logic register_repl;
  logic register_drop;
  logic register_pend;
  logic register_late;
  logic register_older;
  logic register_forget;
  logic fill_late;
  logic repl_free;

  assign register_live = op_register & live_match & live_claim;
  assign register_repl = op_register & repl_match & repl_claim;
  assign register_drop = op_register & pend_match & pend_reject;
  assign register_pend = op_register & newer_than_all;
  // A late arrival may take REPL only when REPL is empty or holds a version
  // that is older than both the arrival and LIVE. A REPL newer than LIVE is
  // still waiting for its ack and must stay.
  assign repl_free     = ~repl_valid | (newer_than_repl & live_valid & live_newer_than_repl);
  assign register_older  = op_register & ~any_match & older_than_pend & in_window;
  assign register_forget = register_older & older_remembered;
  assign register_late   = op_register & ~any_match & ~newer_than_all & repl_free
                         & ~register_forget;

  // A fill or cancel of an older version that left the record, or whose
  // registration is still on its way, claims REPL, so that the registration
  // later finds its deficit.
  assign fill_late = fill_cancel & ~any_match & ~newer_than_held & repl_free;

  // Moves into REPL
  logic pend_to_repl;
  logic live_to_repl;

  assign pend_to_repl = (claim | reject_claim | register_pend) & pend_registered;
  assign live_to_repl = ack_swap
                      | ((ack_pend | (claim & ~pend_registered)) & keep_live_in_repl);

  // --------------------------------------------------------------------------
  // Slot selection
  // --------------------------------------------------------------------------

  // The flag that the version is newer than every slot settles last. Each
  // slot is therefore settled first as if the flag were clear, and the flag
  // picks the final content in the last stage. Selects within a stage are
  // one-hot or clear, and a slot that no select names is written as zeros.

  // Arithmetic result of a matched slot
  logic [71:0] live_arithmetic;
  logic [71:0] repl_arithmetic;

  assign live_arithmetic = ({72{op_register}}                 & live_registered_slot)
                         | ({72{fill_cancel & live_claim}}    & live_grown_slot)
                         | ({72{fill_cancel & ~live_claim}}   & live_drawn_slot);

  assign repl_arithmetic = ({72{op_register}}                 & repl_registered_slot)
                         | ({72{fill_cancel & repl_claim}}    & repl_grown_slot)
                         | ({72{fill_cancel & ~repl_claim}}   & repl_drawn_slot);

  // LIVE
  logic        live_arithmetic_hit;
  logic        live_kept;
  logic [71:0] live_settled;
  logic [71:0] live_next;

  assign live_arithmetic_hit = live_match & (fill_cancel | (op_register & live_claim));
  assign live_kept           = ~(ack_pend | ack_swap | live_arithmetic_hit);

  assign live_settled = ({72{live_kept}}           & live)
                      | ({72{live_arithmetic_hit}} & live_arithmetic)
                      | ({72{ack_pend}}            & pend)
                      | ({72{ack_swap}}            & repl);

  assign live_next = claim ? op_slot : live_settled;

  // PEND
  logic        pend_kept;
  logic [71:0] pend_settled;
  logic [71:0] pend_fresh;
  logic [71:0] pend_next;

  // A reject claim in PEND is emptied only by the registration of its
  // version or by a claim of it. An ack, fill or cancel of that version that
  // is no claim leaves it as it is. The claim flag settles late, so the
  // claim clears the slot at the last select, as for REPL.
  logic pend_claimed;

  assign pend_kept    = ~(pend_match & ((~pend_reject & (op_ack | fill_cancel | op_reject))
                                      | (pend_reject & op_register)));
  assign pend_claimed = claim & pend_match & pend_reject;

  logic [63:0] mask_kept;

  // Clearing the bit of an older registration needs no lookup, as a bit
  // that is clear stays clear.
  assign mask_kept = (reject_mask | (older_select & {64{reject_remember}}))
                   & ~(older_select & {64{register_older}});

  assign pend_settled = ({72{pend_kept}} & {mask_kept, pend[7:0]})
                      | ({72{pend_draw}} & pend_drawn_slot);

  assign pend_fresh = ({72{op_register}} & op_slot)
                    | ({72{op_reject}}   & {claim_mask, op_slot[7:0]});

  assign pend_next = newer_than_all ? pend_fresh : (pend_settled & {72{~pend_claimed}});

  // REPL
  logic [71:0] newer_of_live_repl;
  logic        repl_arithmetic_hit;
  logic        repl_late_fill;
  logic        repl_kept;
  logic [71:0] repl_settled;
  logic [71:0] repl_displaced;
  logic [71:0] repl_next;

  assign newer_of_live_repl = keep_live_in_repl ? live : repl;

  assign repl_arithmetic_hit = repl_match & (fill_cancel | (op_register & repl_claim));
  assign repl_late_fill      = (op_register | fill_cancel) & ~any_match & repl_free
                             & ~register_forget;
  assign repl_kept           = ~(ack_pend | ack_swap | reject_repl | repl_arithmetic_hit | repl_late_fill);

  assign repl_settled = ({72{repl_kept}}           & repl)
                      | ({72{ack_pend}}            & newer_of_live_repl)
                      | ({72{ack_swap}}            & live)
                      | ({72{repl_arithmetic_hit}} & repl_arithmetic)
                      | ({72{repl_late_fill}}      & op_slot);

  assign repl_displaced = pend_registered         ? pend
                        : (op_ack | fill_cancel)  ? newer_of_live_repl
                        :                           repl;

  assign repl_next = (newer_than_all | claim) ? repl_displaced : repl_settled;

  // --------------------------------------------------------------------------
  // State bits
  // --------------------------------------------------------------------------

  logic pend_emptied;
  logic pend_refilled;
  logic repl_replaced;
  logic repl_by_set;
  logic repl_by_clear;

  // A claim keeps a reject claim in PEND only when that is the newer
  // version of the two.
  logic keep_reject_claim;

  assign keep_reject_claim = pend_reject & ~pend_equal & ~newer_than_pend;
  assign pend_emptied      = ack_pend | reject_pend | (claim & ~keep_reject_claim) | register_drop;
  assign pend_refilled = reject_claim | register_pend;
  assign repl_replaced = pend_to_repl | live_to_repl | register_late | fill_late | reject_repl;
  assign repl_by_set   = (reject_claim | register_pend) & pend_registered;
  assign repl_by_clear = ack_pend | ack_swap | claim | register_late | fill_late
                       | reject_pend | register_drop;

  logic live_valid_next;
  logic pend_valid_next;
  logic repl_valid_next;
  logic repl_by_next;
  logic live_claim_next;
  logic repl_claim_next;
  logic pend_reject_next;
  logic sequence_valid_next;

  assign live_valid_next = live_valid | ack_pend | ack_swap | claim;

  assign pend_valid_next = (pend_valid & ~pend_emptied & ~pend_refilled) | pend_refilled;

  assign repl_valid_next = (repl_valid & ~repl_replaced)
                         | pend_to_repl
                         | (live_to_repl & live_valid)
                         | register_late
                         | fill_late;

  assign repl_by_next = (repl_by & ~repl_by_clear) | repl_by_set;

  assign live_claim_next = (live_claim & ~(ack_pend | ack_swap | claim | register_live))
                         | claim;

  assign repl_claim_next = (repl_claim & ~(repl_replaced | register_repl))
                         | (live_to_repl & live_claim)
                         | fill_late;

  assign pend_reject_next = (pend_reject & ~pend_emptied & ~pend_refilled) | reject_claim;

  assign sequence_valid_next = sequence_valid | op_event;

  // Last applied number
  logic [31:0] last_sequence_next;

  assign last_sequence_next = (op_event & (~sequence_valid | sequence_above)) ? op_sequence
                                                                              : last_sequence;

  assign record_out = {sequence_valid_next,
                       pend_reject_next,
                       repl_claim_next,
                       live_claim_next,
                       repl_by_next,
                       repl_valid_next,
                       pend_valid_next,
                       live_valid_next,
                       repl_next,
                       pend_next,
                       live_next,
                       last_sequence_next};

  // --------------------------------------------------------------------------
  // Result
  // --------------------------------------------------------------------------

  // Reported slot
  // A PEND reject claim is no match for an ack, a fill or a cancel.
  logic matched_live;
  logic matched_pend;
  logic matched_repl;

  assign matched_live = live_match;
  assign matched_pend = pend_match & ~((op_ack | fill_cancel) & pend_reject);
  assign matched_repl = repl_match;

  assign slot = {2{~duplicate}} & {matched_pend | matched_repl, matched_live | matched_repl};

  // Remaining size
  // It is taken from the cases rather than from the new record, to keep it
  // off the end of the slot selection. A draw reports its new size, and a
  // version that an ack moves, or that a stale ack or reject leaves in place,
  // reports its size as read. Every other case reports zero.
  logic [15:0] live_reduced;
  logic [15:0] pend_reduced;
  logic [15:0] repl_reduced;
  logic [15:0] live_size;
  logic [15:0] pend_size;
  logic [15:0] repl_size;
  logic        status_kind;
  logic        report_live;
  logic        report_pend;
  logic        report_repl;

  assign live_reduced = op_side ? live_drawn_slot[71:56] : live_drawn_slot[39:24];
  assign pend_reduced = op_side ? pend_drawn_slot[71:56] : pend_drawn_slot[39:24];
  assign repl_reduced = op_side ? repl_drawn_slot[71:56] : repl_drawn_slot[39:24];
  assign live_size    = op_side ? live[71:56] : live[39:24];
  assign pend_size    = op_side ? pend[71:56] : pend[39:24];
  assign repl_size    = op_side ? repl[71:56] : repl[39:24];

  assign status_kind = op_ack | op_reject;
  assign report_live = status_kind & live_match & ~live_claim;
  assign report_pend = ack_pend;
  assign report_repl = (status_kind & repl_match & ~repl_swappable & ~repl_claim) | ack_swap;

  assign remaining = {16{~duplicate}} & (({16{live_draw}}   & live_reduced)
                                       | ({16{pend_draw}}   & pend_reduced)
                                       | ({16{repl_draw}}   & repl_reduced)
                                       | ({16{report_live}} & live_size)
                                       | ({16{report_pend}} & pend_size)
                                       | ({16{report_repl}} & repl_size));

  // Result code
  // An ack sees a PEND reject claim as no slot
  logic held_match;

  assign held_match = live_match | repl_match | (pend_match & ~pend_reject);

  logic overfill;
  logic claimed;
  logic lost;
  logic stale;
  logic nomatch;

  assign overfill = (live_draw & (live_bid_short | live_ask_short))
                  | (pend_draw & (pend_bid_short | pend_ask_short))
                  | (repl_draw & (repl_bid_short | repl_ask_short));

  assign claimed = claim | reject_claim | reject_remember | live_grow | repl_grow | fill_late;
  assign lost    = (reject_claim & claim_drops) | reject_unheld;

  assign stale = (op_ack & ~ack_pend & ~ack_swap & (held_match | older_than_live))
               | (op_reject & ~reject_pend & ~reject_repl & ~reject_claim
                  & ~reject_remember & ~reject_unheld);

  assign nomatch = (fill_cancel & ~live_hit & ~pend_hit & ~repl_hit & ~claim & ~fill_late)
                 | (op_ack & ~held_match & ~newer_than_held & ~older_than_live);

  // Codes: 0 APPLIED, 1 OVERFILL, 2 NOMATCH, 3 STALE, 4 DUPLICATE, 5 CLAIMED,
  // 6 LOST
  assign result = {duplicate | claimed | lost,
                   ~duplicate & (nomatch | stale | lost),
                   ~duplicate & (overfill | stale | (claimed & ~lost))};

  // Price check
  // A fill that draws on a registered slot is compared with that slot's
  // quoted price on its side.
  logic [15:0] live_price;
  logic [15:0] pend_price;
  logic [15:0] repl_price;

  assign live_price = op_side ? live[55:40] : live[23:8];
  assign pend_price = op_side ? pend[55:40] : pend[23:8];
  assign repl_price = op_side ? repl[55:40] : repl[23:8];

  assign price_differs = ~duplicate & op_fill
                       & ((live_draw & (live_price != op_price))
                        | (pend_draw & (pend_price != op_price))
                        | (repl_draw & (repl_price != op_price)));

endmodule
