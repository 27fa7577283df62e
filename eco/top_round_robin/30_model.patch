diff --git a/model/murphi/wse_messages.m b/model/murphi/wse_messages.m
index ebe9b8d..a1c01a8 100644
--- a/model/murphi/wse_messages.m
+++ b/model/murphi/wse_messages.m
@@ -14,6 +14,7 @@ const
   -- 1 returns the credit when a tile starts instead of after its release.
   -- 2 lets the host start a job while init grants are still in flight.
   -- 3 lets a stack keep sending its aborted job's tiles after an init grant.
+  -- 4 grants a slice to the lowest numbered waiting stack, ignoring the pointer.
   FAULT : 0;
 
 type
@@ -76,6 +77,9 @@ type
 var
   stacks : array [stack_t] of stack_state_t;
   links : array [stack_t] of link_t;
+  waiting : array [stack_t] of boolean;
+  passed : array [stack_t] of 0..STACKS-1;
+  pointer : array [slice_t] of stack_t;
   channels : array [stack_t] of channel_t;
   slices : array [slice_t] of slice_state_t;
   phase : phase_t;
@@ -156,6 +160,19 @@ begin
   end;
 end;
 
+-- Drop the switch's requests and point every arbiter at stack 0
+
+procedure clear_switch();
+begin
+  for p : stack_t do
+    waiting[p] := false;
+    passed[p] := 0;
+  end;
+  for s : slice_t do
+    pointer[s] := 0;
+  end;
+end;
+
 procedure clear_slice(s : slice_t);
 begin
   for k : slot_t do
@@ -184,6 +201,7 @@ begin
     undefine channels[p].grant;
     channels[p].count := 0;
   end;
+  clear_switch();
   for s : slice_t do
     clear_slice(s);
     generated[s] := 0;
@@ -280,40 +298,102 @@ ruleset p : stack_t; k : slot_t do
   end;
 end;
 
--- Take the front tile of a link
+-- Remove the front tile of a link
+
+procedure pop_link(p : stack_t);
+begin
+  for i : 0..LINK_DEPTH-2 do
+    if i + 1 < links[p].count then
+      links[p].tile[i] := links[p].tile[i + 1];
+    end;
+  end;
+  links[p].count := links[p].count - 1;
+  undefine links[p].tile[links[p].count];
+end;
+
+-- Discard while no job runs, without asking the switch
+
+ruleset p : stack_t do
+  rule "tile discarded"
+    !running
+    & links[p].count > 0
+  ==>
+  begin
+    cover links[p].tile[0].old "stale tile discarded";
+    pop_link(p);
+  end;
+end;
+
+-- The front tile of a link reaches the head of the receive FIFO and waits
+-- there for its slice
 
 ruleset p : stack_t do
-  rule "tile arrives"
-    links[p].count > 0
+  rule "tile asks for its slice"
+    running
+    & links[p].count > 0
+    & !waiting[p]
+  ==>
+  begin
+    waiting[p] := true;
+    passed[p] := 0;
+  end;
+end;
+
+function asks(p : stack_t; s : slice_t) : boolean;
+begin
+  return waiting[p] & links[p].tile[0].slice = s;
+end;
+
+-- Grant the slice to the first waiting stack from its pointer, and write
+-- the tile into its slot
+
+ruleset s : slice_t do
+  rule "slice granted"
+    running
+    & exists p : stack_t do asks(p, s) end
   ==>
   var t : tile_t;
+      first : stack_t;
+      winner : stack_t;
+      found : boolean;
   begin
-    t := links[p].tile[0];
-    for i : 0..LINK_DEPTH-2 do
-      if i + 1 < links[p].count then
-        links[p].tile[i] := links[p].tile[i + 1];
+    first := (FAULT = 4) ? 0 : pointer[s];
+    found := false;
+    for i : 0..STACKS-1 do
+      if !found & asks((first + i) % STACKS, s) then
+        winner := (first + i) % STACKS;
+        found := true;
       end;
     end;
-    links[p].count := links[p].count - 1;
-    undefine links[p].tile[links[p].count];
-
-    cover !running & t.old "stale tile discarded";
-
-    -- Discard while no job runs
-    if running then
-      assert !t.old "tile of an earlier job accepted";
-      assert owner(t.slot) = p "SLOT_OWNER: tile in a slot of another stack";
-      alias sl : slices[t.slice] do
-        assert !sl.slot[t.slot].held "SLOT_HELD: slot already holds a tile";
-        assert t.seq >= sl.head "SEQ_BELOW: tile below the head";
-        assert !exists k : slot_t do
-                  sl.slot[k].held & sl.slot[k].seq = t.seq
-                end "SEQ_DUP: sequence number held twice";
-        cover t.seq > sl.head "tile arrives ahead of the head";
-        sl.slot[t.slot].held := true;
-        sl.slot[t.slot].seq := t.seq;
+    cover winner != pointer[s] "pointer passes over a stack that does not wait";
+    cover exists p : stack_t do p != winner & asks(p, s) end "stacks contend for a slice";
+    cover exists p : stack_t do p < winner & asks(p, s) end "a lower numbered stack waits its turn";
+
+    -- Every other stack that waits for the slice falls one tile further behind
+    for p : stack_t do
+      if p != winner & asks(p, s) then
+        assert passed[p] < STACKS - 1 "stack waits behind more tiles than there are other stacks";
+        passed[p] := passed[p] + 1;
       end;
     end;
+    waiting[winner] := false;
+    passed[winner] := 0;
+    pointer[s] := (winner + 1) % STACKS;
+
+    t := links[winner].tile[0];
+    pop_link(winner);
+    assert !t.old "tile of an earlier job accepted";
+    assert owner(t.slot) = winner "SLOT_OWNER: tile in a slot of another stack";
+    alias sl : slices[s] do
+      assert !sl.slot[t.slot].held "SLOT_HELD: slot already holds a tile";
+      assert t.seq >= sl.head "SEQ_BELOW: tile below the head";
+      assert !exists k : slot_t do
+                sl.slot[k].held & sl.slot[k].seq = t.seq
+              end "SEQ_DUP: sequence number held twice";
+      cover t.seq > sl.head "tile arrives ahead of the head";
+      sl.slot[t.slot].held := true;
+      sl.slot[t.slot].seq := t.seq;
+    end;
   end;
 end;
 
@@ -405,6 +485,7 @@ begin
   undefine grant;
   status_aborting := true;
   mark_old();
+  clear_switch();
   for s : slice_t do
     slices[s].aborting := true;
     for k : slot_t do
@@ -464,6 +545,7 @@ begin
   cover status_aborting & phase = GRANTING "reset during the grants after an abort";
   budget := budget - 1;
   mark_old();
+  clear_switch();
   for s : slice_t do
     clear_slice(s);
   end;
