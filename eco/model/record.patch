--- a/model/record.m
+++ b/model/record.m
@@ -33,6 +33,9 @@
   -- Versions below a reject claim that its mask covers
   MASK_WIDTH    : 64;
 
+  -- Leave out the replace rule's limits
+  RULE_LIMITS   : true;
+
   -- A deficit cannot exceed the sum of the quantities in the history, so
   -- the saturation at 65,535 is kept but never reached.
   AMOUNT_MAX  : SIZE_MAX + EVENTS * QTY_MAX;
@@ -52,6 +55,7 @@
   kind_t    : enum { ACK, REJECT, FILL, CANCEL };
   class_t   : enum { FRESH, LATE, REPEAT };
   answer_t  : enum { OPEN, ACKED, REJECTED };
+  carry_t   : enum { AS_MEANT, NOT_HELD, OUT_OF_ORDER };
 
   slot_t : record
     valid   : boolean;
@@ -100,6 +104,8 @@
   missing        : array [seq_t] of boolean;
   applied        : array [index_t] of array [side_t] of amount_t;
 
+  carry_case     : array [seq_t] of carry_t;
+
 -- ----------------------------------------------------------------------------
 -- Arithmetic
 -- ----------------------------------------------------------------------------
@@ -340,13 +346,30 @@
 -- Fill and cancel
 -- ----------------------------------------------------------------------------
 
-procedure reduce(v : version_t; side : side_t; qty : qty_t);
+-- Replace rule
+procedure carry(v : version_t; side : side_t; qty : qty_t);
+begin
+  if rec.live.valid & newer(rec.live.version, v) then
+    if rec.live_claim then
+      rec.live.size[side] := plus(rec.live.size[side], qty);
+    else
+      rec.live.size[side] := less(rec.live.size[side], qty);
+    end;
+  end;
+end;
+
+procedure reduce(v : version_t; kind : kind_t; side : side_t; qty : qty_t);
+var
+  against_repl : boolean;
 begin
+  against_repl := false;
+
   if matches(rec.live, v) & rec.live_claim then
     rec.live.size[side] := plus(rec.live.size[side], qty);
 
   elsif matches(rec.repl, v) & rec.repl_claim then
     rec.repl.size[side] := plus(rec.repl.size[side], qty);
+    against_repl := true;
 
   elsif matches(rec.live, v) then
     rec.live.size[side] := less(rec.live.size[side], qty);
@@ -356,6 +379,7 @@
 
   elsif matches(rec.repl, v) then
     rec.repl.size[side] := less(rec.repl.size[side], qty);
+    against_repl := true;
 
   elsif newer_than_held(v) then
     claim(v);
@@ -364,7 +388,12 @@
   elsif repl_free(v) then
     claim_repl(v);
     rec.repl.size[side] := qty;
+    against_repl := true;
+
+  end;
 
+  if against_repl & kind = FILL then
+    carry(v, side, qty);
   end;
 end;
 
@@ -468,6 +497,34 @@
   end;
 end;
 
+-- Fill finds a slot
+function resolvable(v : version_t) : boolean;
+begin
+  return matches(rec.live, v) | matches(rec.repl, v)
+       | (matches(rec.pend, v) & !rec.pend_reject)
+       | newer_than_held(v) | repl_free(v);
+end;
+
+-- Ack shown at the slice
+function ack_shown(i : index_t) : boolean;
+begin
+  return exists s : seq_t do
+           s <= made & events[s].leg = i & events[s].kind != REJECT
+           & events[s].delivered
+         endexists;
+end;
+
+-- Fill resolved in exchange order
+function in_exchange_order(seq : seq_t) : boolean;
+begin
+  return forall s : seq_t do
+           s > made | events[s].kind != ACK
+           | events[s].leg <= events[seq].leg
+           | (s < seq & events[s].delivered)
+           | (s > seq & !ack_shown(events[s].leg))
+         endforall;
+end;
+
 procedure take_event(seq : seq_t);
 var
   class       : class_t;
@@ -486,13 +543,20 @@
 
   e := events[seq];
   v := version_of(e.leg);
+  if e.kind = FILL & RULE_LIMITS then
+    if !resolvable(v) then
+      carry_case[seq] := NOT_HELD;
+    elsif !in_exchange_order(seq) then
+      carry_case[seq] := OUT_OF_ORDER;
+    end;
+  end;
   switch e.kind
     case ACK:
       ack(v);
     case REJECT:
       reject(v);
     case FILL, CANCEL:
-      reduce(v, e.side, e.qty);
+      reduce(v, e.kind, e.side, e.qty);
       applied[e.leg][e.side] := applied[e.leg][e.side] + e.qty;
   end;
 
@@ -546,8 +610,74 @@
   return newest;
 end;
 
--- A registered slot must show every applied fill and cancel of its version,
--- a claimed slot must hold them as its deficit.
+-- Live version at the exchange
+function live_when(seq : seq_t) : count_t;
+var
+  newest : count_t;
+begin
+  newest := 0;
+  for s : seq_t do
+    if s < seq then
+      if events[s].kind = ACK & events[s].leg > newest then
+        newest := events[s].leg;
+      end;
+    end;
+  end;
+  return newest;
+end;
+
+-- Fills carried by the exchange
+function carried(i : index_t; side : side_t) : amount_t;
+var
+  sum : amount_t;
+begin
+  sum := 0;
+  for s : seq_t do
+    if s <= made then
+      if events[s].delivered & events[s].kind = FILL & events[s].side = side
+         & events[s].leg < i & live_when(s) = i & carry_case[s] = AS_MEANT then
+        sum := sum + events[s].qty;
+      end;
+    end;
+  end;
+  return sum;
+end;
+
+-- Fills out of exchange order
+function unordered(i : index_t; side : side_t) : amount_t;
+var
+  sum : amount_t;
+begin
+  sum := 0;
+  for s : seq_t do
+    if s <= made then
+      if events[s].delivered & events[s].kind = FILL & events[s].side = side
+         & events[s].leg < i & carry_case[s] = OUT_OF_ORDER then
+        sum := sum + events[s].qty;
+      end;
+    end;
+  end;
+  return sum;
+end;
+
+-- Size or deficit in bounds
+function size_right(size : amount_t; i : index_t; side : side_t;
+                    taken : amount_t; claimed : boolean) : boolean;
+var
+  least : amount_t;
+  most  : amount_t;
+begin
+  least := taken + carried(i, side);
+  most  := least + unordered(i, side);
+  if claimed then
+    return size >= least & size <= most;
+  end;
+  return size >= less(legs[i].size[side], most)
+       & size <= less(legs[i].size[side], least);
+end;
+
+-- A registered slot must show every applied fill and cancel of its version
+-- and the fills carried into it, a claimed slot must hold them as its deficit.
 function slot_sizes_right(s : slot_t; claimed : boolean) : boolean;
 var
   i : index_t;
@@ -556,13 +686,8 @@
     return true;
   end;
   i := index_of(s.version);
-  if claimed then
-    return forall side : side_t do
-             s.size[side] = applied[i][side]
-           endforall;
-  end;
   return forall side : side_t do
-           s.size[side] = less(legs[i].size[side], applied[i][side])
+           size_right(s.size[side], i, side, applied[i][side], claimed)
          endforall;
 end;
 
@@ -606,6 +731,9 @@
       applied[i][side] := 0;
     end;
   end;
+  for s : seq_t do
+    carry_case[s] := AS_MEANT;
+  end;
 end;
 
 -- ----------------------------------------------------------------------------
@@ -770,8 +898,8 @@
        & rec.live.version = version_of(newest_acked())
        & !rec.live_claim
        & forall side : side_t do
-           rec.live.size[side]
-             = less(legs[newest_acked()].size[side], total(newest_acked(), side))
+           size_right(rec.live.size[side], newest_acked(), side,
+                      total(newest_acked(), side), false)
          endforall);
 
 -- ----------------------------------------------------------------------------
