Interface of dab_engine
=======================

The engine is seen from outside through four valid/ready streams of 128 bits,
an APB4 register file, two clocks with their resets, and the scan ports. This
document gives everything that is visible at these ports. A testbench written
from it alone must be able to predict every beat and every register value,
using the arithmetic rules in the plan (section "Arithmetic").

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``core_clk``
     - in
     - 1
     - --
     - west
     - Core clock, 870 MHz, 900 MHz for revisions 900 to 900m, 1.0 GHz for
       the 1 GHz grade (1000 to 1000d). In functional mode it runs at 5 to 64
       times the frequency of ``apb_clk``
   * - ``core_rst_n``
     - in
     - 1
     - async
     - west
     - Core reset, active low
   * - ``n_qry_valid``, ``n_qry_ready``
     - in, out
     - 1, 1
     - core
     - north
     - Query stream handshake
   * - ``n_qry_data``
     - in
     - 128
     - core
     - north
     - Query stream beat
   * - ``n_qry_last``
     - in
     - 1
     - core
     - north
     - Last beat of a query or command
   * - ``n_sgr_valid``, ``n_sgr_ready``
     - out, in
     - 1, 1
     - core
     - north
     - Sample gradient stream handshake
   * - ``n_sgr_data``
     - out
     - 128
     - core
     - north
     - Sample gradient beat
   * - ``n_sgr_last``
     - out
     - 1
     - core
     - north
     - Last sample of a query
   * - ``s_val_valid``, ``s_val_ready``
     - in, out
     - 1, 1
     - core
     - south
     - Value load handshake
   * - ``s_val_data``
     - in
     - 128
     - core
     - south
     - Value load beat
   * - ``s_val_last``
     - in
     - 1
     - core
     - south
     - Last beat of a window load
   * - ``s_drn_valid``, ``s_drn_ready``
     - out, in
     - 1, 1
     - core
     - south
     - Gradient drain handshake
   * - ``s_drn_data``
     - out
     - 128
     - core
     - south
     - Gradient drain beat
   * - ``s_drn_last``
     - out
     - 1
     - core
     - south
     - Last beat of a drain
   * - ``apb_clk``
     - in
     - 1
     - --
     - west
     - APB clock, 100 MHz, asynchronous to ``core_clk`` and within the
       ratio given for it
   * - ``apb_rst_n``
     - in
     - 1
     - async
     - west
     - APB reset, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - apb
     - west
     - APB4 control
   * - ``apb_paddr``
     - in
     - 12
     - apb
     - west
     - Byte address; bits 1:0 are ignored
   * - ``apb_pwdata``, ``apb_pstrb``
     - in
     - 32, 4
     - apb
     - west
     - Write data and byte strobes
   * - ``apb_pprot``
     - in
     - 3
     - apb
     - west
     - Ignored
   * - ``apb_pready``, ``apb_prdata``, ``apb_pslverr``
     - out
     - 1, 32, 1
     - apb
     - west
     - APB4 response
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - --
     - west
     - Scan shift enable and test mode, both 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - --
     - west
     - Scan chain 0 to 15

A transfer takes place on a rising ``core_clk`` edge at which both valid and
ready are 1. Valid never waits for ready on any of the four streams. Once the
engine asserts a valid it keeps it and its data until the transfer, except
through a core reset. Every input is sampled by a register next to its pin,
and every output comes from a register, apart from the ready outputs, which
are a register gated by the domain's reset (see "Resets").

Query stream (north, in)
------------------------

A query is a header beat, four output-gradient beats and one to sixteen
sample beats, with ``n_qry_last`` on the last sample beat. A window-end
command is a single header beat with ``n_qry_last`` at 1.

.. list-table:: Header beat
   :header-rows: 1

   * - Bits
     - Field
   * - 127:124
     - Opcode: 1 is a query, 2 is a window end. Other codes are errors.
   * - 123:16
     - Ignored
   * - 15:0
     - Query tag, returned with each sample gradient of the query

.. list-table:: Output-gradient beat j (j = 0 to 3)
   :header-rows: 1

   * - Bits
     - Field
   * - 16i+15:16i (i = 0 to 7)
     - BF16 output gradient of channel 8j + i

.. list-table:: Sample beat
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - ``loc_x``, FP32 normalized location, 0 at the left edge of the level's map and 1 at its right edge
   * - 63:32
     - ``loc_y``, FP32, likewise from the top edge
   * - 79:64
     - Attention weight A, BF16
   * - 81:80
     - Feature level, 0 to 3
   * - 127:82
     - Ignored

A malformed transfer is dropped, beats up to and including the next beat with
``n_qry_last`` at 1, and counted in ``QUERY_ERRORS``. Malformed means any of
these: an opcode other than 1 or 2; a window end with ``n_qry_last`` at 0; a
query with ``n_qry_last`` on its header or on an output-gradient beat; a query
with a seventeenth sample beat (the query is dropped from that beat on, and
the sixteen samples before it are processed normally, with no
``n_sgr_last``). Nothing of a dropped beat reaches the banks.

``n_qry_ready`` is 1 only while a window is active, no window end is waiting,
and the engine is neither in reset nor in the clear sweep. After the
window-end beat has been accepted, ``n_qry_ready`` stays 0 until the next
window is swapped in.

Sample gradient stream (north, out)
-----------------------------------

Every sample beat of a query that is not dropped returns exactly one beat, in
the order the samples arrived. ``n_sgr_last`` is 1 on the beat of the query's
last sample.

.. list-table:: Sample gradient beat
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - Attention-weight gradient, FP32
   * - 63:32
     - ``loc_x`` gradient, FP32
   * - 95:64
     - ``loc_y`` gradient, FP32
   * - 111:96
     - Query tag
   * - 115:112
     - Sample index within the query, 0 to 15
   * - 116
     - Invalid: ``loc_x`` or ``loc_y`` is NaN or infinite
   * - 117
     - Out of window: a corner lies on the level's map but outside the resident window
   * - 118
     - Off map: at least one corner lies outside the level's map
   * - 127:119
     - Zero

A sample with bit 116 or 117 set returns +0 in all three gradients and
writes nothing. Bit 118 alone changes nothing: the off-map corners read as
zero and are not written. Bits 117 and 118 are 0 when bit 116 is 1.

Value load stream (south, in)
-----------------------------

A window load is exactly 512 beats, with ``s_val_last`` on beat 511 (the
512th), counting from the first beat after reset or after the previous load
ended. Beat b writes word address 8p + w of value banks 2r and 2r+1 of the
shadow buffer, where w = b mod 8, r = (b div 8) mod 2 and p = b div 16.

.. list-table:: Value load beat
   :header-rows: 1

   * - Bits
     - Field
   * - 16i+15:16i (i = 0 to 3)
     - BF16 value of channel 4w + i for bank 2r (even column)
   * - 64+16i+15:64+16i (i = 0 to 3)
     - BF16 value of channel 4w + i for bank 2r + 1 (odd column)

The bank and pixel index of a window pixel are given in "Geometry" below, so
beat b carries the pixel pair at index p of row parity r.

A load with ``s_val_last`` on any other beat, or with beat 511 arriving
without ``s_val_last``, is rejected: the shadow buffer stays empty, the beat
count restarts at 0 with the next beat, and ``LOAD_ERRORS`` counts one.

``s_val_ready`` is 1 while the shadow buffer is not yet loaded and the engine
is neither in reset nor in the clear sweep. It is 0 from the beat that
completes a load until the next swap.

Gradient drain stream (south, out)
----------------------------------

A drain sends 1,024 beats. Beat d is word address d div 4 of gradient bank
d mod 4, and ``s_drn_last`` is 1 on beat 1023. Each word is read and cleared
to +0 in the same pass.

.. list-table:: Gradient drain beat
   :header-rows: 1

   * - Bits
     - Field
   * - 32i+31:32i (i = 0 to 3)
     - FP32 gradient of channel 4 (a mod 8) + i at pixel index a div 8, where a = d div 4

Windows
-------

A window goes through load, commit, swap, queries, window end and drain.

1. The L2 slice loads the next window's values into the shadow value buffer.
2. Software writes the next window's geometry and then ``COMMIT``.
3. The window is swapped in once three things hold: the previous window's
   drain has ended (after reset, the clear sweep counts as that drain), the
   shadow buffer is loaded, and a committed geometry waits in the slot. The
   shadow buffer becomes the active one, the slot empties and ``WINDOWS``
   counts one.
4. Queries stream in. Samples are processed one at a time, in order.
5. The window-end command waits for every sample ahead of it, then for their
   gradient writes to retire.
6. The drain sends the 1,024 gradient words south and leaves the banks at +0.
   The next window can be swapped in from the cycle after the last drain word
   has been read.

The L2 slice may load the next window and software may commit its geometry
at any time in steps 3 to 6. A second load waits (``s_val_ready`` at 0) until
the swap frees a buffer. A second commit returns ``apb_pslverr`` until the
slot is empty.

Geometry
--------

Each of the four levels l has a map shape (width W and height H, 1 to
16,383), and a resident window inside it: an origin (OX, OY, even), a width
and height (WW, WH, even, up to 128) and a base pixel index BASE (a multiple
of 4). The windows of all levels must total at most 128 pixels and must not
overlap in pixel index, which the engine does not check.

A map pixel (X, Y) of level l lies in the window when RX = X - OX and
RY = Y - OY satisfy 0 <= RX < WW and 0 <= RY < WH. It is held in bank
2 (RY mod 2) + (RX mod 2) at pixel index
(BASE / 4 + (RY div 2) (WW / 2) + RX div 2) mod 32. Channel c of that pixel
is word 8 * index + c div 4, lane c mod 4 of the word.

Memory activity
---------------

The value buffers are SRAM macros (``fakeram_256x64``). Their reads do not
show at the ports, but they set the power, so a testbench counts them at the
macro pins. A read is a rising clock edge with ``ce_in`` at 1 and ``we_in`` at
0.

A sample reads the value words of the corners that it uses and no others. A
corner is used when it lies on the level's map and the sample returns bits
116 and 117 at 0. Each used corner reads its eight words from the active
buffer once, so a window reads exactly eight value words for each used
corner, and a sample with bit 116 or 117 set reads none. Loads are writes and
are not counted.

Registers
---------

The register file has four versions. Release 1.0 (the 870 MHz and 900 MHz
revisions) has no read-and-clear counters. The 900f revision of release 1.1
adds ``COUNTER_RC`` and reads a new ``ID``, so that software can tell it
apart. The 900s revision of release 1.2 has the 900f register file. The 900m
revision of release 1.2 adds ``DRAINING`` to ``STATUS`` and reads its own
``ID``, and revisions 1000, 1000b and 1000c have the 900m register file.
Revision 1000d has it with the commit mend described below and reads the
same ``ID``. Everything else is the same in all nine revisions.

.. list-table:: Identifier of each revision
   :header-rows: 1

   * - Revision
     - ``ID``
   * - 870 MHz, 900 MHz (release 1.0)
     - 0x0DAB0001
   * - 900f (release 1.1), 900s (release 1.2)
     - 0x0DAB0002
   * - 900m (release 1.2), 1000, 1000b, 1000c, 1000d
     - 0x0DAB0003

All registers are 32 bits in the ``apb_clk`` domain. Every access other than
a counter read takes one access cycle (``apb_pready`` at 1 in the first
access-phase cycle). A counter read waits, with ``apb_pready`` at 0, for a
snapshot from the core domain. Writes honour ``apb_pstrb`` byte by byte. An
address that is not listed returns ``apb_pslverr`` and 0. A write to a
read-only register returns ``apb_pslverr`` and changes nothing, except a
write to ``STATUS``, which returns no ``apb_pslverr``. A read of ``COMMIT``
returns 0 without ``apb_pslverr``.

In revision 1000d a write takes effect only if its transfer completes
(``apb_pready`` at 1 in its access phase): no access starts on the
``apb_clk`` edge at which the APB domain enters reset. In the other
revisions a write whose setup phase is sampled on that edge takes effect
although ``apb_pready`` stays 0. The reset restores the registers one edge
later, but a ``COMMIT`` written so has already raised the commit request,
and the core can swap the window in with the geometry written before.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - See the table above
     - Block identifier
   * - 0x004
     - ``STATUS``
     - RO, W1C
     - 0
     - 0 ``SLOT_FULL``; 1 ``CORE_RESET``; 2 ``RECOMMIT`` (write 1 to clear);
       3 ``DRAINING`` (900m and later, 0 in the earlier revisions); 31:16 ``COMMITS``
   * - 0x008
     - ``COMMIT``
     - WO
     - --
     - 0: write 1 to commit the geometry registers
   * - 0x010 + 16 l
     - ``SHAPE[l]``
     - RW
     - 0
     - 13:0 W; 29:16 H
   * - 0x014 + 16 l
     - ``ORIGIN[l]``
     - RW
     - 0
     - 13:0 OX; 29:16 OY (bit 0 of each reads 0)
   * - 0x018 + 16 l
     - ``WINDOW[l]``
     - RW
     - 0
     - 7:0 WW; 15:8 WH (bit 0 of each reads 0); 22:16 BASE (bits 17:16 read 0)
   * - 0x100 + 4 i
     - ``COUNTER[i]``
     - RO
     - 0
     - Core-domain event counter i (table below)
   * - 0x180 + 4 i
     - ``COUNTER_RC[i]``
     - RO, clear on read
     - 0
     - Counter i, cleared by the read (900f and later; release 1.0 answers
       0x180 to 0x19C with ``apb_pslverr`` as unlisted addresses)

Bits of a register that the table does not name read 0 and ignore writes.

``SLOT_FULL`` is 1 from an accepted commit until the core has taken the
geometry at a swap and the handshake has returned to idle. While it is 1, a
write to ``SHAPE``, ``ORIGIN``, ``WINDOW`` or ``COMMIT`` returns
``apb_pslverr`` and changes nothing. ``CORE_RESET`` is a synchronized copy of
the core's reset and clear-sweep state; while it is 1 the same writes are
refused the same way. Like that of ``DRAINING``, its synchronizer is not
reset by an APB reset, so the first access after an APB reset reads the
core's state. ``COMMITS`` counts the geometries taken by the core
since the last APB reset, modulo 65,536.

``DRAINING`` (900m and later) is 1 while a drain is in progress. In the core domain it
is 1 from the core cycle after a drain starts until its last beat has been
accepted at the south port, so beats that wait in the drain buffer or in the
output register because ``s_drn_ready`` is 0 keep it at 1. It is held in a
core register and crosses into the APB domain through a two-flop
synchronizer, so ``STATUS`` shows it two to three ``apb_clk`` edges after the
core changes it. Software that waits for ``DRAINING`` at 0 has every drain
counted in ``DRAINS``. A core reset clears it. The synchronizer is not reset
by an APB reset, so the first access after an APB reset already reads the
drain's state.

``CORE_RESET`` and ``DRAINING`` cross on separate synchronizers. A core reset
during a drain changes both in the same core cycle, but one ``STATUS`` read
can show ``DRAINING`` at 0 while ``CORE_RESET`` still reads 0, a combination
that never held in the core. Software that sees ``DRAINING`` fall must read
``STATUS`` again at least three ``apb_clk`` cycles later before it takes
``CORE_RESET`` at 0 to mean that no core reset has occurred.

.. list-table:: Counters
   :header-rows: 1

   * - i
     - Name
     - Counts
   * - 0
     - ``SAMPLES``
     - Sample gradient beats, each when it is transferred at the north port
   * - 1
     - ``QUERIES``
     - Sample gradient beats with ``n_sgr_last``, each when it is transferred
   * - 2
     - ``WINDOWS``
     - Windows swapped in
   * - 3
     - ``OUT_OF_WINDOW``
     - Sample gradient beats with bit 117, each when it is transferred
   * - 4
     - ``INVALID``
     - Sample gradient beats with bit 116, each when it is transferred
   * - 5
     - ``LOAD_ERRORS``
     - Value loads rejected
   * - 6
     - ``QUERY_ERRORS``
     - Malformed query transfers dropped, each when the engine parses the
       beat that makes it malformed, after the beats accepted before it
   * - 7
     - ``DRAINS``
     - Drains completed, each when the last beat of the drain is transferred

Counters are 32 bits, wrap, and are cleared by a core reset. A read of
``COUNTER[i]`` returns the count as it stood in one core cycle between the
start of the access and its end, and leaves the counter as it is.

A read of ``COUNTER_RC[i]`` (900f and later) returns the count as it stood in one core
cycle between the start of the access and its end, and clears the counter in
that same core cycle. An event in the clearing cycle counts 1 in the new
count, so that outside a reset no event is lost or counted twice: the values
of successive read-and-clear accesses, plus a final plain read, add up to
every event since the last core reset. Both reads wait with ``apb_pready`` at
0 for the core and take the same time. A write to ``COUNTER_RC`` returns
``apb_pslverr`` and changes nothing.

The read request crosses into the core domain as a four-phase handshake
through a two-flop synchronizer. The counter index and a clear flag are set
in the setup phase of the access and held until the handshake ends, and the core
takes the snapshot, and for ``COUNTER_RC`` the clear, in the first core cycle
in which it sees the request. The index and the flag are not changed by an
APB reset, so that a clear can only reach the counter that was addressed.

Resets
------

Each reset is asserted and released synchronously inside its domain: the
reset pin passes a two-flop reset synchronizer and then two further flops, so
the logic enters reset two to three rising edges of its clock after the pin
falls and leaves it four to five edges after the pin rises. A reset pin must
stay low for at least one cycle of its domain's clock. In ``test_mode`` the
synchronizer is bypassed and the pin feeds the two further flops.

While a domain is in reset its ready outputs (``n_qry_ready``,
``s_val_ready`` for the core, ``apb_pready`` for APB) are 0, so no port
accepts a transfer. A transfer completed before the domain entered reset
belongs to the traffic that the reset aborts.

.. list-table::
   :header-rows: 1

   * - Event
     - Core domain
     - APB domain
   * - ``core_rst_n`` alone
     - All four streams are aborted. Pipelines, counters, both value buffers
       and the committed geometry are cleared. After reset the gradient banks
       are swept to +0 in 256 cycles, with ``n_qry_ready`` and
       ``s_val_ready`` at 0. The core takes no commit until the sweep has
       ended and it has seen the commit request low.
     - ``CORE_RESET`` reads 1. While it does, a counter read, plain or
       read-and-clear, ends at once with ``apb_pslverr`` and data 0. A commit in progress, or a committed geometry not yet
       swapped in, is dropped: ``SLOT_FULL`` returns to 0 and ``RECOMMIT`` is
       set. Geometry writes and commits return ``apb_pslverr`` until
       ``CORE_RESET`` is 0. ``DRAINING`` (900m and later) falls two to
       three edges after the core enters reset.
   * - ``apb_rst_n`` alone
     - The active window and its geometry are kept and computing goes on. A
       committed geometry not yet swapped in is dropped.
     - Registers return to their reset values and both handshakes to idle.
       A read-and-clear in progress is abandoned. The core may already have
       cleared its counter, and that count is then lost. ``DRAINING`` (900m
       and later) keeps following the core, since its synchronizer is not
       reset.

Neighbours must treat a core reset as the end of every transfer in progress:
the attention unit restarts with a header beat, the L2 slice restarts a load
at beat 0 and discards a partial drain. ``n_sgr_valid`` and ``s_drn_valid``
are 0 from the cycle the core enters reset, so a beat offered but not taken
is withdrawn.

Ordering where requests meet
----------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two samples of one query, or of two queries, touch one pixel
     - Both contributions are added, in sample order, each with one FP32
       rounding. No contribution is lost.
   * - A window end arrives while gradient writes are in flight
     - The drain starts after the last write of the window has retired, so
       each drained word holds every contribution of the window.
   * - ``s_drn_ready`` is 0 during a drain
     - The drain pauses. Words already read wait in the drain buffer and leave
       in order. A word is cleared only once it has been read.
   * - ``n_sgr_ready`` is 0
     - Sample gradient beats wait in order. Once the output buffer is full,
       the engine stops starting samples, and then stops accepting query beats.
   * - A commit while ``SLOT_FULL`` is 1
     - Refused with ``apb_pslverr``; the slot keeps the earlier geometry.
   * - A commit and a swap meet
     - The swap takes whichever geometry is in the slot when its other two
       conditions hold. A commit that arrives later waits for the next swap.
   * - A core reset and the swap of a commit meet
     - The commit may show as taken (counted in ``COMMITS``, ``RECOMMIT`` at
       0) or as dropped (``RECOMMIT`` at 1, not counted). The reset clears the
       window either way.
   * - An APB reset and a swap meet
     - ``COMMITS`` reads 0 afterwards. Only ``WINDOWS`` tells whether the
       swap took place.
   * - A counter read during a core reset
     - Ends at once with ``apb_pslverr`` and data 0. For ``COUNTER_RC``
       the reset clears the counter anyway.
   * - A read-and-clear in the core cycle of an event
     - The event counts 1 in the new count and is not in the value read.
   * - A commit during a core reset
     - Refused with ``apb_pslverr``.
   * - A transfer in the cycle a reset is applied at the pin
     - Taken or not according to ready in that cycle; ready falls two to
       three edges later. A taken beat is then aborted with the rest.
   * - An access in the first cycle after a reset ends
     - Served normally: ready is 1 from the first edge after the domain leaves
       reset (the core's stream readies after the clear sweep).
