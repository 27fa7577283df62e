diff --git a/doc/interface.rst b/doc/interface.rst
index 78a894d..1a4b1ae 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -360,9 +360,10 @@ Where requests meet
 -------------------
 
 Two stacks for one slice
-   Each slice's arbiter grants one stack for a whole tile, the lowest
-   numbered stack first. The other stack's beats wait in its receive FIFO,
-   and its ``d2dp_rx_ready`` falls when that FIFO is full.
+   Each slice's arbiter grants one stack for a whole tile, in round-robin
+   order from a pointer of its own (see *Tarim-WSE specification*, section
+   Arbitration). A waiting stack's beats stay in its receive FIFO, and its
+   ``d2dp_rx_ready`` falls when that FIFO is full.
 
 A release and a grant in one cycle
    Releases that follow an abort return no credit, so a grant and a normal
diff --git a/doc/specification.rst b/doc/specification.rst
index 8bbbdf4..af90c74 100644
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -199,6 +199,52 @@ tile's beat 35 before the next beat 0) are dropped without an error. The slot
 checks and ``FRAMING`` apply only to tiles whose beat 0 arrives while a job
 runs.
 
+Arbitration
+~~~~~~~~~~~
+
+Each slice has an arbiter in the top's tile switch. A stack asks for the
+slice named in beat 0 of a tile that it forwards, and the beat waits at the
+head of the stack's receive FIFO until the arbiter grants the stack. The
+granted stack keeps the slice for its whole tile, up to its beat 35 or until
+the tile is cut short, and no other stack is granted that slice in the
+meantime. The next grant can come in the cycle after the tile's last beat
+leaves the FIFO.
+
+When more than one stack waits for a slice, the arbiter picks by the slice's
+round-robin pointer, a stack number from 0 to 3. Of the waiting stacks, the
+one that comes first in the pointer's order below is granted. A grant to
+stack g sets the pointer to g + 1, or to 0 after stack 3, so that g comes
+last in the next contention. Reset and abort set the pointer to 0. Otherwise
+only a grant of its own slice moves it.
+
+.. list-table::
+   :header-rows: 1
+
+   * - pointer
+     - order of the waiting stacks
+   * - 0
+     - 0, 1, 2, 3
+   * - 1
+     - 1, 2, 3, 0
+   * - 2
+     - 2, 3, 0, 1
+   * - 3
+     - 3, 0, 1, 2
+
+Because a granted stack comes last, every other stack is granted the slice at
+most once while one stack waits for it. A stack therefore waits behind at
+most three tiles of other stacks, counting a tile already in progress when
+it begins to wait. A tile whose stack holds ``d2dp_rx_valid`` high through
+it keeps the slice for 36 cycles, one for each beat, and the next grant
+follows in the cycle after. Beat 0 thus leaves the head of its receive FIFO
+at most 3 x 36 = 108 cycles (79.9 ns) after reaching it, or 109 cycles if it
+reaches the head in the cycle in which its job starts, because its request
+is then made one cycle late. If another stack's ``d2dp_rx_valid`` falls
+inside its tile, the wait grows by as many cycles as that tile is held up.
+While a stack waits, its ``d2dp_rx_ready`` falls once the FIFO is full and
+the credits that it holds stay unspent, so allow for this wait when you size
+a stack's credits.
+
 Head, start and release
 ~~~~~~~~~~~~~~~~~~~~~~~
 
