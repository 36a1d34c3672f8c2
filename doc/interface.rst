Surgut-QRU interface
====================

The slice ``qru`` keeps the factors Q and R of 64 tone groups and applies
rank-one corrections from the channel estimator. Factor loads and
corrections arrive on the ``est_`` port, updated factor words leave on the
``pre_`` port, and the AXI4-Lite port gives control, status, counters and
the interrupt. This note gives everything that is seen at the ports and
registers, so that the block can be verified from it.

Number formats
--------------

Every matrix entry is complex, with 16-bit two's complement I in bits 15:0
and Q in bits 31:16. Entries of Q, R, u and v use 14 fraction bits, so 1.0
is 0x4000 and the range is -2.0 to just under 2.0. A 64-bit word holds two
entries, the lower index in bits 31:0.

Scaling bound
-------------

The estimator keeps its data inside these bounds, where 1.0 is 0x4000:

- every column of A = Q*R, before and after the correction, has a norm of
  at most 1.0;
- the correction vector u has a norm of at most 1.0;
- every entry of v has a magnitude of at most 1.0.

Inside the bound no intermediate value of the update reaches the 16-bit
range, so no result saturates. Outside it, results are clamped to the
16-bit range, part by part, and each clamped entry is counted in
``SATURATIONS``. The bound on u matters as much as the bound on R, because
the first sweep gathers the whole norm of u into one entry. The estimator
can always move scale from u into v to stay inside it.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 115 MHz
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - core reset, active low
   * - ``est_data``
     - in
     - 64
     - ``core_clk``
     - estimator word
   * - ``est_first``
     - in
     - 1
     - ``core_clk``
     - first word of a message
   * - ``est_valid``
     - in
     - 1
     - ``core_clk``
     - word valid
   * - ``est_ready``
     - out
     - 1
     - ``core_clk``
     - word accepted when valid and ready are both high
   * - ``pre_data``
     - out
     - 64
     - ``core_clk``
     - updated factor word
   * - ``pre_addr``
     - out
     - 12
     - ``core_clk``
     - group (11:6), bank (5:3), word (2:0)
   * - ``pre_valid``
     - out
     - 1
     - ``core_clk``
     - output word valid
   * - ``pre_ready``
     - in
     - 1
     - ``core_clk``
     - precoder takes the word
   * - ``axi_awaddr``, ``axi_araddr``
     - in
     - 12
     - ``cfg_clk``
     - byte address
   * - ``axi_awvalid``, ``axi_wvalid``, ``axi_bready``, ``axi_arvalid``, ``axi_rready``
     - in
     - 1
     - ``cfg_clk``
     - AXI4-Lite handshakes
   * - ``axi_wdata``
     - in
     - 32
     - ``cfg_clk``
     - write data
   * - ``axi_wstrb``
     - in
     - 4
     - ``cfg_clk``
     - byte enables
   * - ``axi_awready``, ``axi_wready``, ``axi_bvalid``, ``axi_arready``, ``axi_rvalid``
     - out
     - 1
     - ``cfg_clk``
     - AXI4-Lite handshakes
   * - ``axi_bresp``, ``axi_rresp``
     - out
     - 2
     - ``cfg_clk``
     - response, OKAY (0) or SLVERR (2)
   * - ``axi_rdata``
     - out
     - 32
     - ``cfg_clk``
     - read data
   * - ``axi_aresetn``
     - in
     - 1
     - asynchronous
     - configuration reset, active low
   * - ``cfg_irq``
     - out
     - 1
     - ``cfg_clk``
     - interrupt, active high, level
   * - ``cfg_phase``
     - out
     - 1
     - ``core_clk``
     - high in the core cycle that ends with a ``cfg_clk`` rising edge
   * - ``scan_en``
     - in
     - 1
     - test
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     - test
     - test mode, 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     - test
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - test
     - scan chain outputs

AXI4-Lite has no ``axi_awprot`` or ``axi_arprot``, because the slice has no
protected registers. In functional mode ``scan_en`` and ``test_mode`` must
be held at 0.

Clocks and the control port
---------------------------

``cfg_clk`` is ``clk`` divided by two inside the slice. Its rising edges
fall on every second rising edge of ``clk``, and it is high for half a
``clk`` period. All AXI4-Lite inputs are sampled, and all AXI4-Lite outputs
and ``cfg_irq`` change, only at ``cfg_clk`` rising edges. A master that runs
on ``clk`` treats ``cfg_phase`` as its clock enable: it samples the slave's
outputs and changes its own at the end of a core cycle in which
``cfg_phase`` is high.

Estimator messages
------------------

A message is a header word with ``est_first`` high followed by its body
words with ``est_first`` low. The header holds the operation code in bits
63:60 and the tone group in bits 5:0. Other header bits are reserved,
should be zero, and are ignored.

.. list-table::
   :header-rows: 1

   * - code
     - message
     - body
   * - 1
     - factor load
     - 64 words; body word j goes to bank j/8, word j mod 8 of the group
   * - 2
     - correction
     - 8 words; words 0 to 3 hold u0 to u7, words 4 to 7 hold v0 to v7

Bank k holds line k of every group: words 0 to 3 are row k of R (columns
0 to 7, two per word) and words 4 to 7 are column k of Q (rows 0 to 7, two
per word). A load must give zero for every R entry below the diagonal, and
a Q that is unitary and an R that meets the scaling bound.

Framing rules:

- A word with ``est_first`` low where a header is expected is dropped.
- A header with a code other than 1 or 2 is dropped, with the words that
  follow it up to the next word with ``est_first`` high.
- A word with ``est_first`` high inside a body ends the message early. The
  partial message is abandoned and the word is taken as a new header. Words
  of an abandoned load that were already written stay in the banks, and the
  group is no longer loaded.
- After a core reset the parser drops words until one with ``est_first``
  high.

Every word accepted on the port that does not belong to a complete message
is counted in ``DROPPED_WORDS``. A dropped header with an unknown code also
counts in ``BAD_HEADERS``. A truncated message counts all of its words when
it is abandoned. Either count sets the ``malformed`` interrupt cause.

``est_ready`` can be low for any number of cycles, for example while both
correction buffers are in use or while earlier operations finish before a
load. The estimator must hold a word until it is taken.

Operations
----------

Operations run in the order their headers were accepted.

A factor load writes its 64 words to the banks as they arrive. The group's
loaded bit is cleared before the first body word is written and set once
the 64th is written. Each load word is also sent on the ``pre_`` port.

A correction (u, v) of a loaded group replaces its factors by those of
A' = Q*R + u*v^H, computed as in the plan's section Arithmetic, and sends
52 words on the ``pre_`` port: for each line k, the R words from
floor(k/2) to 3 and the four Q words. The R words below that range keep
their stored zeros. A correction of a group whose loaded bit is clear is
dropped: nothing is written or sent, ``DROPPED_CORRECTIONS`` counts it and
the ``dropped`` interrupt cause is set. The check is made when the
correction starts, after every earlier operation.

Where requests meet on one resource:

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two corrections of one group, back to back
     - the second works on the result of the first
   * - a load during or after a correction of the same group
     - the load waits until the correction's words are written; the group
       then holds the loaded factors
   * - a correction after a load of the same group
     - the correction works on the loaded factors
   * - a correction of an unloaded group, or of a group whose load was
       abandoned or cut by a core reset
     - dropped and counted
   * - a register read and write in the same ``cfg_clk`` cycle on one
       address
     - the read returns the value before the write
   * - an interrupt event and a write of 1 to its ``IRQ_STATUS`` bit in
       the same ``cfg_clk`` cycle
     - the bit stays set
   * - a counter event in the core cycle that ends at the ``cfg_clk`` edge
       at which a read of that counter takes its data
     - the read returns the value before the event

Output words
------------

Each output word carries its data and its address. ``pre_addr`` holds the
group in bits 11:6, the bank in bits 5:3 and the word in bits 2:0. The
words of one operation leave before any word of a later one. A load's
words leave in the order they arrived. The 52 words of an update can leave
in any order, and each address appears exactly once. ``pre_data`` and
``pre_addr`` hold while ``pre_valid`` is high and ``pre_ready`` is low.
``pre_ready`` can be low for any time, and the slice then stops taking
operations once its output queue is full.

Registers
---------

Addresses are byte addresses. Registers are 32 bits wide and word
aligned, and address bits 1:0 are ignored. A write to a read-only register
or a read of a write-only one has no effect and returns OKAY (reads give
0). An address outside the map returns SLVERR and reads give 0.
``axi_wstrb`` selects the bytes written in every register that takes
writes. Bits that the tables do not name read 0 and ignore writes. A read
takes its data at the ``cfg_clk`` edge at which its address is accepted.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x000
     - ``ID``
     - RO
     - 0x51520001
     - block identifier and version
   * - 0x004
     - ``CONTROL``
     - RW
     - 0
     - bit 0 ``hold``: no new operation starts while set
   * - 0x008
     - ``COMMAND``
     - WO
     -
     - bit 0 ``step``: writing 1 while ``hold`` is set lets the next
       operation start, a dropped correction included. Steps do not add
       up, a write while ``hold`` is clear does nothing, and clearing
       ``hold`` or a core reset drops a step that waits.
   * - 0x00C
     - ``STATUS``
     - RO
     - 0
     - bit 0 ``busy``: an operation is in progress or waiting; bit 1
       ``output_pending``: the output queue holds words
   * - 0x010
     - ``IRQ_STATUS``
     - RW1C
     - 0
     - interrupt causes, set by events, cleared by writing 1
   * - 0x014
     - ``IRQ_ENABLE``
     - RW
     - 0
     - one enable bit for each cause
   * - 0x018
     - ``LOADED_LO``
     - RO
     - 0
     - loaded bits of groups 0 to 31
   * - 0x01C
     - ``LOADED_HI``
     - RO
     - 0
     - loaded bits of groups 32 to 63
   * - 0x020
     - ``UPDATES``
     - RO
     - 0
     - completed corrections
   * - 0x024
     - ``LOADS``
     - RO
     - 0
     - completed loads
   * - 0x028
     - ``DROPPED_CORRECTIONS``
     - RO
     - 0
     - corrections of unloaded groups
   * - 0x02C
     - ``DROPPED_WORDS``
     - RO
     - 0
     - ``est_`` words outside complete messages
   * - 0x030
     - ``BAD_HEADERS``
     - RO
     - 0
     - headers with an unknown code
   * - 0x034
     - ``SATURATIONS``
     - RO
     - 0
     - clamped entries

Interrupt causes, in ``IRQ_STATUS`` and ``IRQ_ENABLE``:

.. list-table::
   :header-rows: 1

   * - bit
     - cause
     - set when
   * - 0
     - ``dropped``
     - a correction of an unloaded group is dropped
   * - 1
     - ``malformed``
     - ``DROPPED_WORDS`` or ``BAD_HEADERS`` counts
   * - 2
     - ``saturated``
     - ``SATURATIONS`` counts
   * - 3
     - ``done``
     - a load or an update completes

``cfg_irq`` is high while any cause is set and enabled. Counters are 32
bits and wrap. They count every event, also two events in consecutive
core cycles. A read of a counter or of ``IRQ_STATUS`` sees an event, and
``cfg_irq`` shows it, at most four core cycles after it happened.

An operation completes when its last word is written to the banks, which
can be before its words have left on the ``pre_`` port. ``UPDATES`` and
``LOADS`` count completions, and ``done`` is set by each.

``SATURATIONS`` counts every entry that was clamped in either part: a
rotated entry, a projection result, a row-0 entry after the correction
was added, and a kept entry of the angle unit.

Resets
------

``rst_n`` resets the core domain and ``axi_aresetn`` the configuration
domain. Each must be held low for at least 8 ``clk`` cycles while ``clk``
runs. Both are synchronised inside the slice, so the internal reset of a
domain starts two to three ``clk`` cycles after its port falls and ends two
to four cycles after it rises.

A core reset alone abandons every operation, empties the correction
buffers and the output queue, clears the loaded bits and the framing state,
and leaves the bank contents undefined. While it lasts, ``est_ready`` and
``pre_valid`` are low. The register file keeps its registers and counters,
``STATUS`` reads 0 and the loaded bits read 0. Events of abandoned
operations that were not yet counted are lost.

A configuration reset alone returns every register and counter to its
reset value, except ``STATUS``, ``LOADED_LO`` and ``LOADED_HI``, which go on
showing the core's state. It ends any AXI4-Lite transfer without a
response. While it lasts, ``axi_awready``, ``axi_wready``, ``axi_bvalid``,
``axi_arready``, ``axi_rvalid`` and ``cfg_irq`` are low. The core domain
goes on with its operations, ``cfg_clk`` and ``cfg_phase`` keep running,
and ``hold`` reads 0, so operations are not held.

With both resets low, ``cfg_clk`` stops low until they end. The first
access on either port may be made in the first cycle after its reset ends.
It is taken once the internal reset has ended.
