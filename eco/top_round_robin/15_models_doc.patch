--- a/doc/protocol_models.rst
+++ b/doc/protocol_models.rst
@@ -51,6 +51,12 @@
 and an abort during the grants after a reset stops them and grants every slot
 again, as *Tarim-WSE specification*, section Abort, states.
 
+With the round-robin change, a stack's front tile waits at the switch, and
+each slice's pointer picks the first waiting stack from the pointer on. The
+pointer then moves past the winner, and a reset or an abort sets it to 0.
+A check fails when a stack is passed over more often than there are other
+stacks.
+
 .. list-table::
    :header-rows: 1
 
@@ -186,6 +192,11 @@
      - 11,083,982
      - 102 s
      - no error
+   * - ``wse_messages`` with the round-robin arbiter
+     - 3,994,490
+     - 17,833,880
+     - 167 s
+     - no error
    * - ``wse_slot_pipeline``
      - 282,329
      - 2,460,219
@@ -231,6 +242,10 @@
      - stack keeps sending its aborted job's tiles after an init grant
      - one credit per slot fails, because a stale tile spent the granted
        credit
+   * - ``wse_messages`` with the round-robin arbiter
+     - 4
+     - the lowest numbered waiting stack granted
+     - a stack waits behind more tiles than there are other stacks
    * - ``wse_slot_pipeline``
      - 1
      - slots compared with head + 1 (DR-05)
