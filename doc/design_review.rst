Design review
=============

The plan was reviewed against the statement of work before design work
started, by readers who had no part in it. They worked concrete cases
through it and reported only faults they could show. A second reading of
the plan and the requirements added cases S1 to S6. Each row gives the
failing case, its severity, what the plan and design do about it, and the
test or run that covers it. Bench runs are named by their ``+test=``
argument; model tests are in ``tests/test_model.py``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With a real c the kept entry is r*a/abs(a), not r. Q = R = I,
       u = j*e0, v = e0 gives R[0][0] = 2 instead of 1 + j.
     - serious
     - The angle unit returns the complex kept entry, and the first
       sweep's chain passes it on. The correction multiplies it by conj(v).
     - model test ``test_r1_phase_of_kept_entry``; bench ``phases``
   * - R2
     - Q words need Q*G^H. With the row operator, c = 0.6 and s = 0.8j
       break the product QR.
     - serious
     - The rotator applies the column operator to Q words.
     - model test ``test_r2_complex_s``; bench ``phases``
   * - R3
     - Fill-in below the diagonal stays in the banks, and the next update
       of the group reads it.
     - serious
     - The first sweep feeds zero words that no earlier rotation made, and
       the second sweep writes the zeroed entry as an exact zero.
     - model test ``test_r3_repeated_updates_keep_zero_words``; bench ``same_group``
   * - R4
     - The cycle limit is 2560/M, but every M below 10 ran at one pair per
       two cycles.
     - serious
     - ``MULTIPLIERS`` is 10 only (see S6), and the schedule takes 227
       cycles.
     - bench ``workload`` (``update_cycles`` = 227)
   * - R5
     - An asynchronous reset reaches ports and SRAM pins mid-cycle.
     - serious
     - Each internal reset is asserted and released at a clock edge
       through its synchroniser.
     - bench ``core_reset``, ``both_resets``
   * - R6
     - Nothing records which groups hold valid factors.
     - serious
     - A 64-bit loaded map in flops, cleared by a core reset and set by a
       complete load. A correction of an unloaded group is dropped,
       counted and flagged.
     - bench ``malformed``, ``core_reset``
   * - R7
     - The input stream has no framing, so a reset in mid-load turns load
       data into headers.
     - serious
     - ``est_first`` marks headers, and the parser drops words until one
       after a reset or a malformed message.
     - bench ``malformed``, ``core_reset``
   * - R8
     - 16-bit entries have no headroom in the Hessenberg rows.
     - serious
     - The interface bounds every column norm of A before and after the
       correction (and the norm of u, see S1), and clamped entries are
       counted.
     - model test ``test_r8_full_scale_in_bound`` and ``test_r8_beyond_bound_counts``; bench ``saturation``
   * - R9
     - The configuration reset could not be released while the core stays
       in reset.
     - serious
     - Both synchronisers run on ``core_clk``, the divider is cleared only
       while both resets are asserted, and the configuration reset is
       released with ``cfg_phase`` high.
     - bench ``cfg_reset``
   * - R10
     - A configuration strobe lasts two core cycles, and two core events
       in consecutive cycles are counted once.
     - minor
     - The core takes ``step`` only with ``cfg_phase`` high, and events
       cross as held counts.
     - bench ``axi``
   * - R11
     - The pair (0, 0) gives c = 0/0.
     - minor
     - c = 1 and s = 0 whenever b = 0.
     - model test ``test_r11_zero_pair``; bench ``phases``
   * - R12
     - The next projection reads banks that the previous update still
       writes.
     - minor
     - The projection order (lines 0, 1, 2, 7, 6, 5, 4, 3) reads every bank
       after the previous update's last write to it, so the scoreboard is
       static, and an RTL assertion checks that no bank sees a read and a
       write in one cycle.
     - bench ``workload``
   * - R13
     - A register on the write bus puts rotation 6's writes on its reads.
     - minor
     - The register is not added. If it is, rotation 6's last read is
       delayed by one cycle.
     - not needed while the register is absent
   * - R14
     - Utilisation taken at placement gives 58% instead of 52%.
     - minor
     - Utilisation is defined on the routed design and the outline is
       derived from the first full pass.
     - utilisation check on the routed database
   * - R15
     - The farthest SRAM pin is up to 2.4 mm from the rotator.
     - minor
     - The rotator spreads either side of the corridor, and the buses are
       budgeted for 2.4 mm.
     - placed and routed timing of the read and write buses
   * - R16
     - SRAM inputs need 0.7 to 1.05 ns of hold even at the slow corner.
     - minor
     - Hold repair adds delay cells on the bank ports.
     - hold at both corners in sign-off

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A bound on R alone lets the first sweep gather a norm of u above
       full scale into one kept entry, which saturates.
     - serious
     - The interface also bounds the norm of u and each entry of v, and the
       correction saturates only after the add to row 0. With 14 fraction
       bits the example's kept entry of 1.414 still fits; u = 0.75 in every
       entry (norm 2.12) clamps and is counted.
     - model test ``test_u_outside_bound``; bench ``saturation``
   * - S2
     - An abandoned reload leaves the group marked as loaded with mixed
       factors.
     - serious
     - The loaded bit is cleared before the first body word of a load is
       written and set after the 64th.
     - bench ``malformed``
   * - S3
     - With 15 fraction bits 1.0 is 32767 and Q shrinks by 4 LSB an update.
     - serious
     - 14 fraction bits for every entry, so 1.0 is 0x4000, and c = 0x4000
       exactly when b = 0.
     - model test ``test_zero_u_is_identity``
   * - S4
     - The angle is undefined for a = 0 and b not 0.
     - minor
     - c = 0, s = conj(b)/abs(b) and the kept entry abs(b).
     - model test ``test_zero_a_in_both_sweeps``; bench ``phases``
   * - S5
     - ``cfg_phase`` would have 1.4 ns for clock insertion, register and
       output buffer.
     - none
     - Port budgets count from the mean clock arrival at the registers, so
       insertion delay is not in the 1.4 ns. The register sits at the west
       edge beside its pin.
     - sign-off timing of ``cfg_phase`` at both corners. In run full-11
       (the rebuild of release 1.0, with the final clock tree) the
       functional output budget of ``cfg_phase`` from
       ``u_clock.cfg_phase_reg`` is met with 0.725 ns to spare at slow,
       1.011 ns at typical and 1.158 ns at fast, as in full-10 (full-8:
       0.610, 0.942 and 1.115 ns).
   * - S6
     - Five multipliers need a 9-cycle loop against the limit of 8.
     - serious
     - ``MULTIPLIERS`` takes only 10.
     - elaboration check in ``qru_rotator``
