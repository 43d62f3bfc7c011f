mutants_03: a coefficient write cut by the sample reset, and the two survivors left
===================================================================================

The first draw left survivors 9, 93 and 95 in both builds (see mutants_01). Survivor 93 rested
on the interface specification, which left the outcome of a coefficient write whose last word
is accepted at edge a open. The design blocks that write. Each coefficient fetch gates its macro
enables with ``running``, which the sample reset clears just after edge a, so the write request
loaded into the macro input register at a never reaches the macro. The interface specification
(section Requests that meet, sample reset during a configuration packet) now states that such a
write writes nothing, that the phase keeps the set it held, and that no counter or flag records
it. A plan write accepted at a stays written whole or not at all. The model drops a coefficient
write issued at the clearing edge and still marks a plan write there as unknown.

The case ``sample_reset_on_the_last_word_of_a_coefficient_write`` closes ``+test=resets``. Phase
40 of each path first gets a known set. Then, for each path in turn, a plan of two dwells (40 and
5000 cycles, every path on phase 40) is written, armed and started by an epoch, and 128 cycles
into the long dwell a coefficient write to phase 40 of that path is timed so that its last word
is accepted at edge a of a 16-cycle sample reset. The host does not resend it. A status request
that waits through the reset is accepted at q + 2, the first edge allowed, and its reply shows
``bad_packets`` at zero. The next start of the plan reads phase 40 on every path, and a fifth
start after the last trial reads back the set of path 3. The generator checks in the model's
trace that each write and its reset fall on the same edge.

Mutant 93 leaves ``running`` high, so lane 1's macro is written at a + 1. The case catches it on
``bf_data[1]`` with the first output of the next phase-40 dwell on path 1 (D = 1).

.. list-table::
   :header-rows: 1

   * - build, period
     - clearing edge a
     - caught at cycle
     - expected
     - read
   * - four taps, 7.8125 ns
     - 9824
     - 9922
     - ``5bbe``
     - ``42e00``
   * - five taps, 7.8125 ns
     - 10074
     - 10172
     - ``f8e00``
     - ``fb258``
   * - four taps, 7.519 ns
     - 9834
     - 9929
     - ``92dff``
     - ``7fe00``
   * - five taps, 7.519 ns
     - 10040
     - 10135
     - ``f26fc``
     - ``788e``

The 7.519 ns rows were run by hand with the check run's bench (``+signoff_mutant=93``), because
sign-off runs the mutants at 7.8125 ns only. ``make cases`` changed only the four
``resets.txt`` files, and in each only the header's cycle count and the end record moved
before the new records. Every earlier case is byte for byte the same.

Runs
----

On commit 6330b8a, pinned to four cores:

.. code-block:: text

   signoff run signoff/bhs_slice.toml --only mutants -j 4 --out build/so_mut
   PASS  mutants      2 of 2 items passed, 69 s
           note: all: set aside by rule, without proof, and redrawn: 11. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: survivor 9 (all): rtl/bhs_sync.sv:12: time_sync.flag_sync.first_stage inverted
           note: survivor 95 (control): rtl/bhs_dwell.sv:119: dwell.read_issued is never reset

   signoff run signoff/bhs_slice_t5.toml --only mutants -j 4 --out build/so_mut5
   PASS  mutants      2 of 2 items passed, 80 s
           note: all: set aside by rule, without proof, and redrawn: 11. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: survivor 9 (all): rtl/bhs_sync.sv:12: time_sync.flag_sync.first_stage inverted
           note: survivor 95 (control): rtl/bhs_dwell.sv:119: dwell.read_issued is never reset

.. list-table::
   :header-rows: 1

   * - build
     - general draw
     - control draw
     - surviving mutants
   * - both, before (mutants_02)
     - 29 caught, 3 equivalent, 1 set aside
     - 18 caught, 5 equivalent
     - 9, 93 and 95
   * - ``bhs_slice``, after
     - 29 caught, 3 equivalent, 1 set aside
     - 19 caught, 5 equivalent
     - 9 and 95
   * - ``bhs_slice_t5``, after
     - 29 caught, 3 equivalent, 1 set aside
     - 19 caught, 5 equivalent
     - 9 and 95

``--only design,bench`` passed for ``bhs_slice``, ``bhs_slice_133``, ``bhs_slice_t5`` and
``bhs_slice_t5_133`` (12 of 12 items each). ``--only coverage`` passed for both builds with
100% of lines (561 of 561) and 99.5% of branches (201 of 202, the missing one
``rtl/bhs_reset_sync.sv:36``), as before.

Survivors 9 and 95
------------------

Neither survivor can reach a port from any state that a reset leaves, so both stay listed.
Two cases were written for this check and run with the mutant bench, without being kept in
``tests/cases``. Both passed with mutant 9, with mutant 95 and with no mutant.

.. list-table::
   :header-rows: 1

   * - survivor
     - why no port shows it
     - tried
   * - 9, first stage of the flag synchronizer inverted
     - From q + 2 on the synchronized flag is the inverse of the true one and gives the same
       toggles. It differs otherwise only after q + 1, where the cleared first stage reads as 1.
       The detector sees that only at q + 4, comparing the fourth stage (the value of q + 1)
       with the last-seen register (0 from the reset), and the settle count blocks every
       event at q + 1 to q + 8. A reference reset alone leaves the sample-side stages running,
       so the inversion again shows only as toggles.
     - An epoch whose flag reaches the first stage at each edge from q - 10 to q + 15, with the
       flag at 0 and at 1 at the release (52 sample resets), each followed by an armed swap,
       a later epoch and a status reply. The kept cases add reference resets in each cycle of
       an epoch transfer, sample resets in each cycle of one, and both resets in each order.
   * - 95, ``read_issued`` of the dwell unit without reset
     - It can keep a 1 past edge a only if a plan read was requested at a (B + 1 or E + 1).
       The clock runs during the reset, and at a + 1, still in reset, it loads the plan-read
       request, which is 0 because the boundary and epoch registers are cleared.
       ``read_returned`` is held in reset until q, so the state after a + 1 is that of the
       design.
     - Clearing edges from B - 1 to B + 4 and from E - 1 to E + 4 of an active plan, with
       16-cycle resets and with the shortest pulse the synchronizer takes (one edge, below
       the specification's minimum). In 4 of the 24 resets a plan read was requested at a,
       each followed by a swap, an epoch, 300 cycles of the plan and a status reply.

The sign-off proofs start from all zeros with ``scan_mode`` free. For 9 the miter fails in
frame 3. That start has the settle count at 0, not the 8 that a reset leaves, so nothing
blocks the detector there. For 95 no output differs in the first 7 frames, and the proof
stops at its frame limit undecided. A difference in 95 needs a reset that
asserts and releases between two clock edges, which only the ``scan_mode`` bypass allows.
The integration notes (section Resets) require both resets after power-up and a functional
reset, with ``scan_mode`` low, after leaving scan mode.

Not run: mutants at 7.519 ns other than the hand runs above, other seeds, mutants of the
gate-level netlist, and gate-level simulation.
