..
   ============================================================================
   interface.rst: ports, commands and registers of the engine
   ============================================================================

======================
Allanite-PWE Interface
======================

.. sectnum::
   :suffix: .

Each of the 16 handler cores has a command port and a load port. The packet
buffer is read through a request port and answers on a response port that has
no ready, and the registers are reached over the configuration ring. Clock
edges are rising edges of ``clk`` unless the ring is named, and a transfer on
a valid/ready port takes place at an edge that samples both high.

Ports
=====

Top level
---------

The ports of ``pwe_top`` are listed below in the order of declaration. Core
``N`` runs from 0 to 15, and slice ``k`` serves cores ``4k`` to ``4k + 3``,
with ``4k`` and ``4k + 1`` on the north edge and the others on the south edge.
Every budget counts from the mean clock arrival at the registers behind the
port, and is the same in both speed grades.

.. list-table::
   :header-rows: 1
   :widths: 26 6 7 12 8 41

   * - Port
     - Dir
     - Width
     - Edge
     - Budget
     - Description
   * - ``clk``
     - in
     - 1
     - west, south end
     -
     - Core clock, 1.0 GHz, or 1.2 GHz in the 1200 MHz grade
   * - ``rst_n``
     - in
     - 1
     - west, south end
     -
     - Core domain reset, active low, asserted asynchronously
   * - ``ring_clk``
     - in
     - 1
     - west, south end
     -
     - Ring clock, 100 MHz
   * - ``ring_rst_n``
     - in
     - 1
     - west, south end
     -
     - Ring domain reset, active low, asserted asynchronously
   * - ``pb_req_valid``
     - out
     - 1
     - west
     - 400 ps
     - Read request present
   * - ``pb_req_ready``
     - in
     - 1
     - west
     - 400 ps
     - Packet buffer takes the request
   * - ``pb_req_addr``
     - out
     - 24
     - west
     - 400 ps
     - Beat address, in 64-byte units
   * - ``pb_req_tag``
     - out
     - 6
     - west
     - 400 ps
     - Staging slot of the request
   * - ``pb_rsp_valid``
     - in
     - 1
     - west
     - 400 ps
     - Response beat present (no ready)
   * - ``pb_rsp_data``
     - in
     - 512
     - west
     - 400 ps
     - Beat, byte 0 in bits 7 to 0
   * - ``pb_rsp_check``
     - in
     - 64
     - west
     - 400 ps
     - Check byte ``i`` guards ``pb_rsp_data[64i+63:64i]``
   * - ``pb_rsp_tag``
     - in
     - 6
     - west
     - 400 ps
     - Tag of the request answered
   * - ``coreN_cmd_valid``
     - in
     - 1
     - north or south
     - 450 ps
     - Command present
   * - ``coreN_cmd_ready``
     - out
     - 1
     - north or south
     - 450 ps
     - Core takes a command, registered
   * - ``coreN_cmd_data``
     - in
     - 32
     - north or south
     - 450 ps
     - Command and operand
   * - ``coreN_ld_valid``
     - out
     - 1
     - north or south
     - 450 ps
     - Load result present, one cycle per load
   * - ``coreN_ld_data``
     - out
     - 128
     - north or south
     - 450 ps
     - Load data, byte 0 in bits 7 to 0
   * - ``coreN_ld_error``
     - out
     - 1
     - north or south
     - 450 ps
     - Load touched a poisoned beat or found no window
   * - ``ring_in``
     - in
     - 8
     - west
     - 5 ns
     - Ring bytes in, ``ring_clk`` domain
   * - ``ring_out``
     - out
     - 8
     - west
     - 5 ns
     - Ring bytes out, registered, ``ring_clk`` domain
   * - ``scan_en``
     - in
     - 1
     - beside each chain
     -
     - Scan shift enable, also the test enable of every clock gate
   * - ``test_mode``
     - in
     - 1
     - beside each chain
     -
     - Reset synchronizers bypassed
   * - ``scan_in``
     - in
     - 42
     - beside each chain
     -
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 42
     - beside each chain
     -
     - Scan chain outputs

Slice
-----

Each ``pwe_slice`` has the ports below. The handler ports keep their top-level
names with the local core index ``K`` from 0 to 3. A port of a partition that
faces a top port has the top's budget plus what the top takes ahead of it,
derived from the flat run in the Allanite-PWE Timing Budgets, section
Derivation from the flat run. The partitions' port budgets differ between the
speed grades and are given in the Allanite-PWE Timing Budgets (Slice ports,
Prefetcher ports). A multi-lane vector holds
lane ``l`` of width ``W`` in bits ``W*l + W - 1`` to ``W*l``.

.. list-table::
   :header-rows: 1
   :widths: 32 6 8 8 46

   * - Port
     - Dir
     - Width
     - Edge
     - Description
   * - ``clk``, ``rst_n``
     - in
     - 1
     - south
     - Core clock, synchronous reset registered in the hub
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - south
     - Test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - south
     - Scan chains
   * - ``coreK_cmd_*``, ``coreK_ld_*``
     - 
     - as top
     - north, south
     - Handler ports of local core ``K``
   * - ``fill_in_*``
     - in
     - 529
     - west
     - Fill bus from the west (`Fill bus`_)
   * - ``fill_out_*``
     - out
     - 529
     - east
     - Copy of ``fill_in_*`` without a register, ``fill_out_sel = {0, fill_in_sel[3:1]}``
   * - ``ret_out_*``
     - out
     - 4 lanes
     - west
     - Lane 0 from the own lane register, lanes 1 to 3 from ``ret_in`` lanes 0 to 2 without a register
   * - ``ret_in_*``
     - in
     - 3 lanes
     - east
     - Lanes of the slices further east
   * - ``sts_error``
     - out
     - 4
     - south
     - Registered one-cycle pulse per local core for each error event

Prefetcher
----------

``pwe_prefetch`` has the ports below. Its packet buffer ports have the
top's names.

.. list-table::
   :header-rows: 1
   :widths: 32 6 8 8 46

   * - Port
     - Dir
     - Width
     - Edge
     - Description
   * - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     -
     -
     - south
     - As in the slice
   * - ``pb_req_*``, ``pb_rsp_*``
     -
     - as top
     - west
     - Packet buffer ports
   * - ``fill_out_*``
     - out
     - 529
     - east
     - Fill bus, every bit from the fill output register
   * - ``ret_in_*``
     - in
     - 4 lanes
     - east
     - Lane ``k`` from slice ``k``
   * - ``cfg_enable``
     - in
     - 1
     - south
     - ENABLE, core domain copy, level
   * - ``cfg_limit``
     - in
     - 7
     - south
     - LIMIT, core domain copy, level
   * - ``cfg_clear_ecc``
     - in
     - 1
     - south
     - One-cycle pulse, clears both ECC counters
   * - ``sts_ecc_corrected``
     - out
     - 16
     - south
     - Saturating count of corrected beats, registered
   * - ``sts_ecc_uncorrectable``
     - out
     - 16
     - south
     - Saturating count of uncorrectable beats, registered

Fill bus
--------

The fill bus fields are listed below, 529 bits in all. Every field is
driven by the prefetcher fill output register and passes through each slice
without a register, except ``sel``, which each slice shifts down by one bit.

==========  ====  ========================================================
Field       Bits  Meaning
==========  ====  ========================================================
``valid``   1     Beat present
``sel``     4     One-hot slice select, bit 0 selects the receiving slice
``core``    2     Local core within the slice
``half``    1     Physical half
``beat``    5     Beat within the half
``last``    1     Last fetched beat of the half
``epoch``   2     Epoch of the core's window
``poison``  1     Beat holds an uncorrectable word
``data``    512   Beat, byte 0 in bits 7 to 0
==========  ====  ========================================================

Return lanes
------------

Each return lane has the fields below, 44 bits, and ``ret_*_credit`` holds
four strobes per lane. The OPEN message fields are valid only with
``valid``.

==========  ====  ========================================================
Field       Bits  Meaning
==========  ====  ========================================================
``credit``  4     One strobe per local core, one cycle per credit
``valid``   1     OPEN message present
``core``    2     Local core of the message
``epoch``   2     New epoch of the core
``addr``    24    Beat address of the packet's first beat
``beats``   11    Packet length in beats, 1 to 1024
==========  ====  ========================================================

Handler interface
=================

Command port
------------

A core takes at most one command per cycle and holds up to two: the command
being executed and one accepted behind it. ``cmd_ready`` is a register
gated by the slice's reset, so it can fall within the cycle in which the reset
arrives, and is settled at every edge. It falls at the edge that accepts a
command while an earlier one still waits,
and it rises again at the edge at which the waiting command completes. It is
low in reset and rises at the first edge at which the slice samples its reset
released. ``cmd_valid`` may be raised whatever the state of ``cmd_ready``, and
once raised it must be held with the same command until accepted.

Commands execute in the order accepted. A command executes at the edge at
which its state changes take effect: edge ``n + 1`` for a command accepted at
edge ``n`` with no earlier command waiting, or else the first edge at which the
command ahead of it has executed and its own wait condition is clear. The
command is decoded from ``cmd_data[31:30]``, and bits that the table below
does not name are ignored.

====  ========  ================================  ===========================================
Code  Command   Operand                           Action
====  ========  ================================  ===========================================
0     LOAD      Byte offset, ``cmd_data[11:0]``   Returns 16 window bytes from the offset
1     ADVANCE   none                              Moves the window on by one half
2     OPEN      Beat address, ``cmd_data[23:0]``  Opens a window at the packet's first beat
3     LENGTH    Bytes, ``cmd_data[15:0]``         Sets the packet length for later OPENs
====  ========  ================================  ===========================================

Window state
------------

Each core keeps the state below. The packet length in beats is
``N = ceil(length / 64)``, and logical half ``j`` holds packet beats when
``32j < N``.

=======================  ====  ============  =================================================
State                    Bits  Reset         Meaning
=======================  ====  ============  =================================================
open                     1     0             A window is open
epoch ``e``              2     0             Incremented by every OPEN
first half ``h``         5     set by OPEN   Logical index of the first half
length in beats ``N``    11    set by OPEN   Latched from LENGTH at OPEN, 1 to 1024
half valid ``v``         2     set by OPEN   Per physical half
poison                   64    set by OPEN   Per beat of the window
first beat pending       1     0             The current OPEN's first beat has not arrived
LENGTH                   16    65535         Packet length in bytes, 0 taken as 1
=======================  ====  ============  =================================================

Commands
--------

LOAD at offset ``b`` returns window bytes ``b`` to ``b + 15`` modulo 4096, with
window byte ``(b + i) mod 4096`` in ``ld_data[8i+7:8i]``. The bytes of logical
half ``h + x`` are window bytes ``2048x`` to ``2048x + 2047``. The load touches
the logical halves of its first and last byte, and waits while either of their
physical halves is invalid. An offset above 4080 wraps to the start of the
window, so the load touches halves ``h + 1`` and ``h``, and it raises an error
event. ``ld_error`` is set when any beat that the load touches is poisoned.

ADVANCE waits while half ``h + 1`` is invalid. If half ``h + 1`` holds no
packet beat, the ADVANCE is dropped with an error event and no credit.
Otherwise, at the edge at which it executes, physical half ``h mod 2`` becomes
invalid, its 32 poison bits are cleared, and ``h`` becomes ``h + 1``. At the
same edge, the core's credit strobe is set on the lane register if the new
half ``h + 1`` holds packet beats, and the slice makes that half valid if it
holds none.

OPEN at beat address ``A`` waits while the core's first beat is pending or its
message buffer is full. At the edge at which it executes, it invalidates both
halves, clears all 64 poison bits, sets open, increments ``e``, sets ``h`` to
0, latches ``N`` from LENGTH, sets first beat pending, and puts
``{core, e, A, N}`` into the message buffer. Half 0 always holds packet beats.
When ``N <= 32``, half 1 is made valid by the slice at the same edge.

LENGTH latches its operand for later OPENs and has no other effect. The
window that is open keeps the length latched at its OPEN.

Without an open window, after reset, a LOAD returns in its normal slot with
``ld_data`` zero and ``ld_error`` set, an ADVANCE is dropped, and both raise an
error event. Neither waits for a half, and with ALIGN_LANES below 4 such a
LOAD still takes its turn at its aligner lane.

Load timing
-----------

A LOAD accepted at edge ``n``, with no earlier command of the core waiting,
executes at edge ``n + 1``, when the SRAM pair samples its address, and sets
``ld_valid``, ``ld_data`` and ``ld_error`` in the output register at edge
``n + 3``. The handler samples ``ld_valid`` at edge ``n + 4``, so the latency
is 4 cycles when nothing stalls. ``ld_valid`` is high for exactly one cycle
per load, and loads return in command order. ``ld_error`` is low and
``ld_data`` holds the previous load's data while ``ld_valid`` is low, through
a core reset too. A stall adds its cycles to the
latency of the LOAD that waits and of every later command of the core. A LOAD
stalls for:

* one cycle for each fill write to the core's SRAM pair in the cycle of its
  read,
* as long as a half that it touches is invalid,
* with ``ALIGN_LANES`` below 4, while another core of its aligner lane is
  served at the SRAM read stage.

Bytes that lie outside the fetched beats of the packet are unspecified. These
are the bytes of a half that holds no packet beat and of the beats ``32j + k
>= N`` of a half that holds some. Their beats are never poisoned, so they
never set ``ld_error``. Bytes of a fetched beat beyond the packet length are
the packet buffer's bytes.

Error events
------------

Each error event sets the slice's ``sts_error`` bit of the core for one cycle
at the edge at which the command executes, and the core's sticky bit in
CORE_ERROR at the next edge. The events are listed below. A command raises
at most one event, however many of the conditions it meets.

=====================================  ==========================================
Event                                  Effect on the command
=====================================  ==========================================
LOAD offset above 4080                 Load wraps and returns normally
LOAD without an open window            Returns zero data with ``ld_error``
LOAD that touches a poisoned beat      Returns its data with ``ld_error``
ADVANCE without an open window         Dropped
ADVANCE into a half with no packet     Dropped, no credit
beat
=====================================  ==========================================

Every LOAD that returns ``ld_error`` raises an error event. The condition is
the one that sets ``ld_error``. At the edge at which the LOAD executes, the
poison bit of its first or its last beat is set, or no window is open. The
event leaves the load itself as it is, with the same data, ``ld_error``, slot
and latency.

Release 1.2 introduced the event of a poisoned LOAD, by an ECO on the routed
slice. In release 1.1 a LOAD of a poisoned beat in an open window returns
``ld_error`` and raises an event only if its offset is above 4080. Ports, ECC
counters, credits, fill, ring registers and reset values are the same in
every release.

Packet buffer interface
=======================

Requests
--------

``pb_req_addr`` and ``pb_req_tag`` are registers, and ``pb_req_valid`` is a
register gated by the prefetcher's reset. Once
``pb_req_valid`` is high, the request is held unchanged until
``pb_req_ready`` is sampled high, whatever ENABLE, LIMIT or an OPEN do
meanwhile. A request is raised only while ENABLE is set, the quiet period
after a core reset is over, and fewer slots are reserved than LIMIT. A slot is
reserved from its request until its beat has been read out to the fill bus,
so answered beats that wait for the head count against LIMIT. The quiet period
lasts 256 cycles from the first edge at which the prefetcher samples its reset
released.

For a core at base address ``A`` with ``N`` beats, half ``n`` is fetched as
beats ``k = 32n`` to ``min(32n + 32, N) - 1`` at addresses ``A + k`` modulo
``2^24``, in increasing order and at most one per cycle. The tag is the index
of the staging slot reserved for the request. Slots are reserved in order 0,
1, to 63 and back to 0, and a slot is free again from the edge at which its
beat is read out of the staging SRAMs.

Responses
---------

The response port has no ready and must answer every request exactly once,
in any order, at least one cycle after the request was accepted. A response
is registered at the port, checked and corrected in two further stages, and
written into its slot. A response whose tag is not waiting for data, because
the slot is free or already answered, is ignored and changes nothing, not
even the ECC counters. The response time that the packet buffer must keep is
given in the Allanite-PWE Integration Notes.

ECC code
--------

Each beat carries eight (72,64) extended Hamming codes. Word ``i`` has data
``d[63:0] = pb_rsp_data[64i+63:64i]`` and check bits
``p[7:0] = pb_rsp_check[8i+7:8i]``. Data bit ``j`` has the column code
``c_j``, the ``(j + 1)``-th of the integers from 1 to 127 that are not powers
of two, in increasing order (3, 5, 6, 7, 9, 10 and so on, up to 71 for bit
63). The check bits are:

* ``p[k]``, for ``k`` from 0 to 6, the XOR of every ``d[j]`` whose ``c_j`` has
  bit ``k`` set,
* ``p[7]``, the XOR of ``d[63:0]`` and ``p[6:0]``, so the 72 bits have even
  parity.

On receipt, the syndrome ``s`` is the received ``p[6:0]`` XOR the ``p[6:0]``
computed from the received data, and ``q`` is the XOR of all 72 received bits.
The word is decoded as the table below gives.

=====  ==================  ==================================================
``q``  ``s``               Outcome
=====  ==================  ==================================================
0      0                   Clean
1      0                   ``p[7]`` flipped, corrected
1      power of two        Check bit flipped, corrected, data unchanged
1      equal to ``c_j``    ``d[j]`` flipped and corrected
1      72 to 127           Uncorrectable
0      not 0               Uncorrectable (double error)
=====  ==================  ==================================================

In a beat with an uncorrectable word, that word is passed on as received,
every other word is corrected, and ``poison`` is set. When the beat is written into staging, ECC_CORRECTED counts it if it has
a corrected word and no uncorrectable one, and ECC_UNCORRECTABLE counts it if
it has an uncorrectable word. Both counters are 16 bits and saturate.

Configuration ring
==================

Frames
------

The ring moves one byte per rising edge of ``ring_clk``. The idle byte is
0x00. A frame is 6 bytes long, laid out as below.

====  =======  ==================================================
Byte  Name     Contents
====  =======  ==================================================
0     header   ``{1, write, served, hop[4:0]}``
1     address  Register index
2     data 0   Bits 7 to 0
3     data 1   Bits 15 to 8
4     data 2   Bits 23 to 16
5     data 3   Bits 31 to 24
====  =======  ==================================================

A byte with bit 7 set starts a frame when the node is not inside one, and the
next 5 bytes belong to that frame whatever their values. Bytes outside frames
are forwarded unchanged.

Node
----

Every byte leaves on ``ring_out`` exactly one ``ring_clk`` cycle after it
arrived on ``ring_in``. The node changes a frame according to its header, as
the table below lists.

==========  =====  =====================================================================
``served``  hop    Frame as forwarded
==========  =====  =====================================================================
1           any    Unchanged
0           not 0  Header with ``hop - 1``, rest unchanged
0           0      Header with ``served`` set. A write forwards its data unchanged and
                   writes the register after the last byte. A read forwards the
                   register's bytes in place of the four data bytes.
==========  =====  =====================================================================

The read reply replaces the data bytes of the read frame as they pass, so it
never waits and never meets a forwarded byte. A frame that arrives back at the
ring's master with ``served`` clear was addressed beyond the last node.

Registers
---------

The registers are listed below. An address that the table does not list reads
zero and ignores writes, and so do bits that a register does not define. A
read returns the register's value at the edge that takes the frame's address
byte, and a write takes effect at the edge that takes its last data byte.

=======  =====================  ======  ==============  ===========================================
Address  Register               Access  Reset           Contents
=======  =====================  ======  ==============  ===========================================
0        ID                     RO      0x50574531      Engine identifier
1        CONTROL                RW      0x00000001      Bit 0 ENABLE: requests may issue
2        LIMIT                  RW      0x00000040      Bits 6:0, reserved slots, read as written,
                                                        0 taken as 1, above 64 taken as 64
3        SCRATCH                RW      0x00000000      32 bits for software
4        ECC_CORRECTED          RO      0x00000000      Bits 15:0, corrected beats, saturating
5        ECC_UNCORRECTABLE      RO      0x00000000      Bits 15:0, uncorrectable beats, saturating
6        CORE_ERROR             W1C     0x00000000      Bit ``N``, sticky error of core ``N``
7        CLEAR                  WO      0x00000000      Writing bit 0 as 1 clears both ECC counters,
                                                        reads 0
=======  =====================  ======  ==============  ===========================================

Transfers
---------

Every register is held in the ring domain, and a read returns the ring-domain
copy. The core domain uses copies that two four-phase request and acknowledge
handshakes keep up to date. Each handshake starts a new transfer as soon as
the previous one has finished, and each transfer completes within 8
``ring_clk`` cycles.

* The settings transfer carries ENABLE, LIMIT, the ECC clear and the
  CORE_ERROR clear mask into the core domain. The ring side raises its request
  only after it has seen the acknowledge low.
* The status transfer carries both ECC counters and the 16 sticky error bits,
  which are held in the core domain, into the ring-domain copies.

The staleness bounds that follow from this are listed below.

============================================  ===============================================
Case                                          Bound
============================================  ===============================================
Read of ECC_CORRECTED, ECC_UNCORRECTABLE or   Sampled in the core domain at most two
CORE_ERROR                                    transfers (16 ring cycles) before the read
Write of CONTROL or LIMIT                     In force in the core domain within 16 ring
                                              cycles after the frame's last byte
Write of CLEAR or CORE_ERROR                  Carried out in the core domain with the next
                                              settings transfer, within 16 ring cycles
Settings after a ring reset                   Restored within 8 ring cycles after the
                                              ring domain leaves reset
Settings after a core reset                   Restored within 9 ring cycles after the
                                              core domain leaves reset
============================================  ===============================================

The core-domain copies reset to ENABLE 1 and LIMIT 64, and the ring-domain
status copies to zero. After a ring reset the status registers read zero until
the first status transfer, within 8 ring cycles after the reset ends. A read
of a status register can show a clear that was written before it only after
the clear's settings transfer and the status transfer that follows it.

Where requests meet
===================

The table below gives the outcome wherever two requests can meet on one
address or resource, or states that their order is free.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Fill write and LOAD at one core's SRAM pair in one cycle
     - The write goes first. The load reads one cycle later, and every later
       command of the core slips by one cycle.
   * - OPEN while beats of the previous window are in flight
     - The OPEN increments the epoch. Beats of any other epoch are dropped
       by the slice and never set a poison or valid bit. The prefetcher
       ends the core's current half after the request on the port, and that
       request's beat is dropped too.
   * - OPEN while the previous OPEN's first beat is pending
     - The OPEN can be accepted, like any command, but it executes only at
       an edge after that beat has been written into the window, so at most
       two epochs of one core are in flight. Later commands of the core wait
       behind it.
   * - Credit and OPEN of one core at the prefetcher in one cycle
     - The credit is applied first and the OPEN second, so the count takes
       the OPEN's value (2, or 1 when ``N <= 32``).
   * - Two cores of one slice crediting in one cycle
     - Each has its own strobe on the lane, so both counts change in the
       same cycle.
   * - Two cores of one slice with an OPEN message in one cycle
     - The messages leave in round-robin order, one per cycle. An OPEN of a
       core whose message buffer is full waits.
   * - Two cores of one aligner lane with a LOAD in one cycle
       (``ALIGN_LANES`` < 4)
     - The cores are served in round-robin order at the SRAM read stage.
       The other load waits, and its core's later commands slip with it.
   * - Reuse of a staging slot
     - A slot is reserved again only after its beat has been read out. A
       response with that tag then belongs to the new request.
   * - Response to a tag that is not outstanding, or a second response
     - Ignored. No slot, poison bit or counter changes.
   * - Ring write to a register while its transfer is in flight
     - The transfer in flight carries the old value and the next one the
       new value. A clear written meanwhile is kept until a transfer has
       carried it.
   * - Ring read of status while the core domain is in reset
     - Returns the copy last transferred, with no wait. The first transfer
       loaded after the reset brings the counts and error bits gathered since
       the reset.
   * - Ring write while the core domain is in reset
     - Taken in the ring domain at once. It reaches the core with the
       first transfer after the reset.
   * - OPEN executing at the edge that writes a beat of the old window
     - The SRAM write takes place, but the OPEN's changes to the valid and
       poison bits win, so the beat never validates or poisons a half of the
       new window.
   * - Second OPEN while ENABLE is clear
     - The first OPEN's first beat cannot arrive, so the second OPEN, and
       every later command of the core, waits until ENABLE is set again.
   * - Error event and CORE_ERROR clear of one core at one edge
     - The error wins, and the sticky bit stays set. This holds for the
       event of a poisoned LOAD too.
   * - LOAD waiting behind a fill write of a poisoned beat to its SRAM pair
     - The write goes first and sets the beat's poison bit. The load
       executes at a later edge, so if it touches that beat it returns
       ``ld_error`` and raises an error event at that edge.
   * - LOAD whose first beat is poisoned and whose last beat is clean, or the
       other way round
     - The load returns ``ld_error`` and raises one error event.
   * - LOAD of a poisoned beat with its offset above 4080, or LOAD without an
       open window
     - One error event, as for either condition alone.
   * - OPEN or ADVANCE ahead of a waiting LOAD, clearing poison bits
     - Commands of a core execute in order, one an edge, so the LOAD sees the
       poison bits as the OPEN or ADVANCE left them. After an OPEN, only
       beats written after it can poison the LOAD. An ADVANCE clears only the
       bits of the physical half that it invalidates, so a LOAD into the
       other half still sees that half's poisoned beats and raises the event.
       A LOAD into a half that the command invalidated waits until the half
       is valid again.
   * - Core reset after a poisoned LOAD executes and before it returns
     - The return is dropped, and the event is lost. ``sts_error`` pulses at
       the execute edge, but the reset reaches the slice and the hub at the
       same edge, which is the edge after the execute edge or the one after
       that. It clears the sticky bits there, or keeps this one from being
       set, and holds the status source, so no status transfer can carry the
       event. The ring copy of CORE_ERROR keeps the value of the last transfer
       before the reset, which can hold bits of earlier events, until the
       first status transfer loaded after the reset replaces it.
   * - Core reset alone in mid-traffic
     - Every window closes, loads in flight are dropped, and the sticky bits
       of the core domain return to zero. The ring copy of CORE_ERROR keeps
       the last transferred value until the first status transfer loaded
       after the reset, which brings the bits set since the reset.
   * - Ring reset alone in mid-traffic
     - Loads, fills and error events carry on, and the core domain keeps its
       sticky bits, including those of poisoned LOADs. The ring copies read
       zero until the first status transfer after the reset, which shows
       them.
   * - LOAD in the first cycle after a core reset ends
     - No window is open, so the load returns zero data with ``ld_error`` and
       raises one error event.
   * - LOAD in the first cycle after a ring reset ends
     - The load is served as at any other time. A poisoned LOAD raises its
       event in the core domain, and CORE_ERROR shows it from the first
       status transfer that follows the event.
   * - ECC clear and a counted beat at one edge
     - The clear wins, and the beat is not counted.
   * - Ring write frame followed by a read frame of the same register
     - The read returns the written value for CONTROL, LIMIT and SCRATCH.
       For CORE_ERROR and CLEAR it returns the status copy, which shows the
       clear only after the transfers that carry it.
