Interface and behaviour
=======================

The group receives the exchange on eight 64-bit streams and lands each
element in the banks of the tiles that armed its window. This note gives
everything that is seen at the ports and registers of ``agu_group`` and of
the partition ``agu_tile``, as of release 1.1. The reference model and both
testbenches are written from it.

Clocks are ``core_clk`` (1.0 GHz) and ``cfg_clk`` (500 MHz, divided from
``core_clk`` inside the group and forwarded as ``cfg_clk_out``). A cycle
below is a ``core_clk`` cycle unless it says otherwise.

Ports of the group
------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``core_clk``
     - in
     - 1
     - 
     - 1.0 GHz in func, 100 MHz in shift
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core domain reset, active low
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - configuration domain reset, active low
   * - ``xin_valid``
     - in
     - 8
     - core_clk
     - bit s: stream s carries a beat this cycle
   * - ``xin_tag``
     - in
     - 64
     - core_clk
     - bits 8s+7:8s: window tag of stream s
   * - ``xin_data``
     - in
     - 512
     - core_clk
     - bits 64s+63:64s: the beat of stream s
   * - ``sync_req``
     - out
     - 1
     - core_clk
     - the closed exchange has landed in every tile
   * - ``cfg_clk_out``
     - out
     - 1
     - 
     - ``cfg_clk`` for the AXI4-Lite master
   * - ``axi_*``
     - 
     - 
     - cfg_clk
     - AXI4-Lite slave, 16-bit address, 32-bit data (below)
   * - ``irq``
     - out
     - 1
     - cfg_clk
     - an enabled tile has an error flag set, or ``sync_req`` is high and
       enabled
   * - ``rdK_req_valid``, ``rdK_req_ready``
     - in, out
     - 1, 1
     - core_clk
     - read request of tile K (K = 0 to 7)
   * - ``rdK_req_addr``
     - in
     - 10
     - core_clk
     - 128-bit row address in tile K's landing memory
   * - ``rdK_rsp_valid``, ``rdK_rsp_ready``
     - out, in
     - 1, 1
     - core_clk
     - read response of tile K
   * - ``rdK_rsp_data``
     - out
     - 128
     - core_clk
     - words 2A (bits 63:0) and 2A+1 (bits 127:64)
   * - ``scan_en``
     - in
     - 1
     - 
     - shift enable, 0 in func
   * - ``scan_mode``
     - in
     - 1
     - 
     - static test mode, 0 in func; ``cfg_clk`` then follows ``core_clk``
   * - ``scan_in``, ``scan_out``
     - in, out
     - 52, 52
     - 
     - chains 0 to 3 are the group's, 4+6K to 9+6K are tile K's

The AXI4-Lite port has ``axi_awvalid``, ``axi_awready``, ``axi_awaddr[15:0]``,
``axi_wvalid``, ``axi_wready``, ``axi_wdata[31:0]``, ``axi_wstrb[3:0]``,
``axi_bvalid``, ``axi_bready``, ``axi_bresp[1:0]``, ``axi_arvalid``,
``axi_arready``, ``axi_araddr[15:0]``, ``axi_rvalid``, ``axi_rready``,
``axi_rdata[31:0]`` and ``axi_rresp[1:0]``. It has no protection signals.
Every register is a 32-bit word, so address bits 1:0 are ignored.

Ports of the tile
-----------------

The tile has ``core_clk``, a synchronous ``core_rst_n``, the ingress
(``xin_valid``, ``xin_tag``, ``xin_data`` as at the group), the read port
(``rd_req_valid``, ``rd_req_ready``, ``rd_req_addr[9:0]``, ``rd_rsp_valid``,
``rd_rsp_ready``, ``rd_rsp_data[127:0]``), ``scan_en``, ``scan_in[5:0]``,
``scan_out[5:0]`` and the following.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``cfg_req_valid``
     - in
     - 1
     - one-cycle request; at most one is outstanding
   * - ``cfg_req_write``
     - in
     - 1
     - 1 write, 0 read
   * - ``cfg_req_addr``
     - in
     - 10
     - word address in the tile's 4 KB (AXI address bits 11:2)
   * - ``cfg_req_wdata``
     - in
     - 32
     - write data
   * - ``cfg_rsp_valid``
     - out
     - 1
     - one-cycle response, raised at the 1st to (9 + ``NUM_CONTEXTS``)th
       edge after the one that samples the request (the 13th in this design)
   * - ``cfg_rsp_rdata``
     - out
     - 32
     - read data, 0 for a write or a refused access
   * - ``cfg_rsp_err``
     - out
     - 1
     - the access was refused (SLVERR at the group)
   * - ``stat_done``
     - out
     - 1
     - nothing armed, bound or staged and no beat in the pipeline. Beats of
       tags that are not armed in the tile do not count.
   * - ``stat_err``
     - out
     - 1
     - OR of the tile's ERROR register

A request that arrives while another is outstanding is outside the
protocol. Every input of the tile but ``core_rst_n`` is registered before
use, and every output comes from a register.

Most accesses are answered at the first edge after the one that samples the
request. A read of ``WINDOW_MAP`` gathers one entry of the window table a
cycle and is answered at the (9 + ``NUM_CONTEXTS``)th (the 13th in this
design). An arm is answered at the 3rd, or up to four edges later while it is
held (Arm, bind and retire). A refused descriptor write is answered at the
1st. Any other descriptor access is answered at the 5th, and one edge later
for each bind that needs the descriptor memories when the access would
start. Each waiting window binds once, so at most eight such binds come in a
row.

Exchange ingress
----------------

A beat is one 64-bit word. Each cycle, each stream s with ``xin_valid[s]``
high carries one beat of the window named by its tag. There is no
backpressure. A tile keeps a beat only if the beat's tag is armed in that
tile. The same tag may be armed in several tiles, and each of them then
lands its own copy, so the eight streams can feed up to 32 bank writes a
cycle across the group.

Latency. A beat sampled at the ``xin`` pins of the group at edge 1 is
written into its bank at edge 8. At the tile's own ports the same beat is
sampled at the tile's edge 3 and written at edge 8, so the tile adds six
edges. The requirement allows nine at the group.

Stream select. In each cycle a tile takes the streams whose tag is armed in
it and packs them into lanes 0 to 3 in ascending stream order. A fifth or
later matching stream in the same cycle is dropped, sets ``LANE_OVERFLOW``
and closes its window.

Descriptor and walk
-------------------

A descriptor is four 32-bit words. Tag T uses descriptor slot T[6:0], so the
tags T and T xor 0x80 share a slot.

.. list-table::
   :header-rows: 1

   * - word
     - bits
     - field
   * - 0
     - 10:0
     - base, word address in the landing memory
   * - 1, 2, 3
     - 11:0
     - count of dimension 0, 1, 2 (1 to 4095)
   * - 1, 2, 3
     - 27:12
     - stride of dimension 0, 1, 2, signed, in elements
   * - 1
     - 31:28
     - element size code, log2 of the size in bytes (3 to 6)

Count, stride and size are packed as the descriptor of the Data Layout
Transformation accelerator paper (Section II.B, Table I) packs its number of
elements, stride and element size. Reserved bits (word 0 bits 31:11, words 2
and 3 bits 31:28) are stored and read back as written and have no effect.

With k = code - 3, an element is 2^k beats. Beat b of element
(i0, i1, i2) lands at the word address::

    base + ((i0*s0 + i1*s1 + i2*s2) << k) + b   (modulo 2048)

with b running fastest, then i0, i1 and i2. A window has
count0 * count1 * count2 * 2^k beats. Word address bits 2:0 select the bank
and bits 10:3 the row.

Arm, bind and retire
--------------------

Software writes a window's descriptor, then arms the window by writing its
tag to the tile's ARM register. The window map bit T is set from the arm
until the window retires or closes.

An arm of tag T is refused with SLVERR and sets ``ARM_REFUSED`` when any of
these holds: T is already armed (waiting, bound or staged), T xor 0x80 is
armed, slot T[6:0] has not been written since the last core reset, or eight
windows already wait for a context.

An accepted window waits in the arm queue until a context is free, and
windows bind in arm order. Binding reads the descriptor. A descriptor with
a count of zero in any dimension or a size code outside 3 to 6 closes the
window at once and sets ``DESC_BAD``. A window retires when the walk takes
its last beat, and its context is free for the oldest waiting window.

An arm of tag T that arrives in the cycle in which T retires or closes, or
in the three cycles after, is held until those three cycles have passed and
then accepted. Its response is delayed by the same amount. An arm can also
be held for up to three cycles while every entry of the tile's window table
(eight waiting windows plus one for each context) is in use or retiring. This keeps a beat
of the old window that is still in the pipeline from being taken as a beat
of the new one.

Staging
-------

A beat of a window that is armed but not yet bound is staged. Each row of
the staging memory (64 rows) holds one cycle's staged lanes in their lane
positions. Two windows can share a row, and the row keeps a valid bit and a
window index for each lane. At most two windows have staged beats at once.

When a staged window binds, its rows are replayed into the walk oldest
first, one row a cycle, in cycles in which the tile has no beat at context
match and no staging write. Rows are taken in circular order, and a row that
is freed behind the oldest row in use is taken again only when the rows
before it are free, so ``STAGE_FULL`` can occur while such a row is free.
``STATUS`` counts the rows that hold a valid lane. Only that window's lanes of a row are replayed,
and a row is freed when none of its lanes is valid. Until its last staged
row has been replayed, the window's new beats are staged too, so its beats
land in arrival order. Staged beats land later than edge 8 and do not count
toward the latency or the throughput figure.

Errors and closing
------------------

A beat that cannot be kept closes its window at once: the flag is set, the
context (if any) retires, the window's staged lanes are discarded and its
map bit is cleared. Which beats of a closing window that were already in the
tile still land is not specified, so a test must not check the landing
memory at a closed window's addresses.

.. list-table::
   :header-rows: 1

   * - bit
     - flag
     - set when
     - window
   * - 0
     - ``ARM_REFUSED``
     - an arm is refused
     - not armed
   * - 1
     - ``CFG_REFUSED``
     - a descriptor write to a slot in use, or any access (read or write)
       to an unmapped tile address
     - no change
   * - 2
     - ``DESC_BAD``
     - count zero or size code outside 3 to 6 at bind
     - closed
   * - 3
     - ``LANE_OVERFLOW``
     - a fifth matching stream in one cycle
     - closed
   * - 4
     - ``STAGE_FULL``
     - a staged beat finds no free row
     - closed
   * - 5
     - ``STAGE_WINDOWS``
     - a third window would stage a beat
     - closed
   * - 6
     - ``LATE_BEAT``
     - a beat reaches context match after its window retired or closed,
       or takes a walk step beyond the window's last beat
     - no change
   * - 7
     - ``BANK_CONFLICT``
     - two lanes walked in one cycle, new or replayed, address one bank;
       the lower lane is written and the higher is dropped, but still takes
       its walk step
     - no change

A beat that arrives one cycle after its window's last beat sets
``LATE_BEAT``. One that arrives four or more cycles after finds the map bit
clear and is ignored without a flag, like a beat of a tag that is not armed
in the tile. Between these the flag is not specified. After a close, a beat
of the closed window may set ``LATE_BEAT`` for six cycles, and is ignored
after that.

A staged lane contends for a bank in the cycle in which it is replayed, not
when it is staged. Because a beat dropped by ``BANK_CONFLICT`` still takes
its walk step, the later beats of its window keep their addresses.

Compiler rules
--------------

Traffic that keeps these rules never stages a beat, never sets a flag and
lands every element at edge 8.

1. A window occupies a context from its first beat until six cycles after
   its last beat, both counted at the group's ``xin`` pins. A tile never has
   more occupied contexts than ``NUM_CONTEXTS`` (4 in this design).
2. A window whose context is free when it is armed may have its first beat
   sampled at the ``xin`` pins at the second ``core_clk`` edge after the one
   at which the write response (``axi_bvalid``) of its arm is first high. At
   a tile's own ports it may be sampled at the fourth edge after the one that
   raises the arm's ``cfg_rsp_valid``. One that waits for a context takes the
   oldest retiring window's context and may start six cycles after that
   window's last beat, which is rule 1.
3. In one cycle, at most four streams carry windows armed in one tile, and
   the four beats that a tile takes lie in distinct banks.
4. A tile that holds staged rows needs, before ``EXCH_CLOSE`` is written,
   one cycle without a beat of its own for each row of each staged window
   (a row shared by two windows counts twice), and four more when two
   windows are staged.

Throughput is the number of elements landed across the group, each checked
by reading it back, divided by the number of cycles from the first to the
last ingress beat of the exchange, both included. Within the rules it is 32
when every cycle carries eight beats and each tag is armed in four tiles.

Read port
---------

A request for row address A reads words 2A and 2A+1, which lie in banks
{A[1:0],0} and {A[1:0],1} at row A[9:2]. A transfer happens in a cycle with
valid and ready both high. Requests and responses pass two-entry skid buffers
inside the tile, so ``rd_req_ready`` and ``rd_rsp_valid`` come from
registers. Responses come in request order, at most one a cycle, and a
response holds its data until it is taken. A response
comes three cycles after its request at the earliest, and one a cycle while
no write blocks. During an exchange a read waits for as long as its banks
are written, so its latency then has no bound.

A bank write and a read of the same bank in one cycle: the write wins and
the read waits. A read returns the words as written by every bank write of
earlier cycles. While an exchange writes the memory, whether a read sees an
element written in the same few cycles is therefore free. Between exchanges
a read returns the last element landed at each word. Landing memory keeps
its contents through a reset of either domain.

Registers
---------

The AXI4-Lite port is word addressed. Address bits 1:0 are ignored. A write
with ``axi_wstrb`` other than 4'b1111, any access to an unmapped address, a
write of a read-only group register and a read of ``EXCH_CLOSE`` get SLVERR
(``2'b10``), change nothing and read 0. Otherwise the response
is OKAY (``2'b00``) unless the tile refuses the access.

Counted in ``cfg_clk`` cycles from the edge at which the address is accepted
to the edge that raises ``axi_bvalid`` or ``axi_rvalid``, an access to a tile
is answered in 4 to 10 cycles, which follow from the tile's own response time
(Ports of the tile). A ``GROUP_STATUS`` read or an ``EXCH_CLOSE`` write is
answered in 1 cycle. An ``IRQ_ENABLE`` access and an access that the group
refuses are answered at the edge that accepts the address.

.. list-table::
   :header-rows: 1

   * - address
     - register
     - access
     - content
   * - 0x0000 + 0x1000K
     - tile K
     - 
     - tile registers below, for K = 0 to 7
   * - 0x8000
     - ``GROUP_STATUS``
     - read
     - bits 7:0 each tile's ``stat_done``, 15:8 each tile's ``stat_err``,
       16 ``sync_req``, 17 the exchange is closed
   * - 0x8004
     - ``EXCH_CLOSE``
     - write
     - bit 0 written as 1 closes the exchange; other bits ignored
   * - 0x8008
     - ``IRQ_ENABLE``
     - read, write
     - bit K enables tile K's ``stat_err`` onto ``irq`` and bit 8 enables
       ``sync_req``, bits 31:9 read 0

Tile registers, by byte offset inside the tile's 4 KB:

.. list-table::
   :header-rows: 1

   * - offset
     - register
     - access
     - content
   * - 0x000 + 16S + 4W
     - ``DESC[S].WORD[W]``
     - read, write
     - descriptor slot S (0 to 127), word W (0 to 3)
   * - 0x800
     - ``ARM``
     - write, read
     - write: tag in bits 7:0; read: windows waiting for a context, bits 3:0
   * - 0x810 + 4J
     - ``WINDOW_MAP[J]``
     - read
     - window map bits 32J+31 to 32J, for J = 0 to 7
   * - 0x840
     - ``STATUS``
     - read
     - bit 0 ``stat_done``, bits 11:8 bound contexts, bits 22:16 staged rows
   * - 0x844
     - ``ERROR``
     - read, write 1 to clear
     - the flags above
   * - 0x848
     - ``ERROR_TAG``
     - read
     - bits 7:0 tag of the first window flag (bits 2 to 7) since ``ERROR``
       was last all clear, bit 8 valid; bits 7:0 read 0 while bit 8 is 0;
       of several flags in one cycle, the lowest bit and then the lowest
       lane gives the tag. For ``BANK_CONFLICT`` the tag is the dropped
       lane's window, and for ``LANE_OVERFLOW`` the window of the lowest
       dropped stream.

Unused bits of every register read 0. A write to a read-only tile register
(``WINDOW_MAP``, ``STATUS``, ``ERROR_TAG``) is ignored and answered OKAY, and
a read of ``ARM`` returns the waiting count.

An armed window counts as waiting in ``ARM`` until it binds, and as a bound
context in ``STATUS`` bits 11:8 from then on. A window whose context is free
binds by the cycle in which rule 2 of the compiler rules lets its first beat
arrive. A read before that may find the window in either count or in both.

``STATUS`` bits 22:16 count a staged row from the sixth edge after the one
that samples its beats at the tile's ``xin`` pins, which is the eighth after
the group's pins. The row is counted until the edge before the one at which
the beats of its last replay are written into the banks.

Descriptor writes of words 0 to 2 go to a holding register that all slots
share, and the slot that such a write names decides only whether the write
is refused. A write of word 3 of slot S commits the holding register's three
words and word 3 to slot S in one cycle, since the memories have no write
mask. The commit leaves the holding register unchanged. A core reset clears
the holding register to zero. A descriptor write to a
slot whose tag T or T xor 0x80 is armed is refused with SLVERR and sets
``CFG_REFUSED``, and the holding register is not changed. A read of a slot
not written since the last core reset returns 0. A descriptor read waits for
any bind that needs the descriptor memories in the same cycle.

The exchange
------------

``sync_req`` is high when the exchange has been closed by a write to
``EXCH_CLOSE`` and every tile's ``stat_done`` is high. It rises at the fourth
edge after the one at which the last element of the exchange is written into
its bank, or one cycle after the write response of ``EXCH_CLOSE`` rises if
that comes later. It stays high until
the next arm write to any tile (accepted or refused), or a core reset, which
also clear the closed bit. A tile's ``stat_done`` falls
within two cycles of an accepted arm, so an exchange that is closed after its
last arm response never reports early.

Exchange-end interrupt
----------------------

With bit 8 of ``IRQ_ENABLE`` set, ``irq`` is high while ``sync_req`` is high.
This exchange-end term is ORed with the tile error terms, and ``irq`` stays
high while either holds. The term comes with ECO 1. In release 1.0
``IRQ_ENABLE`` had bits 7:0 only.

The exchange end reaches the cfg half through a ``core_clk`` register that
loads only at ``core_clk`` edges that are falling edges of ``cfg_clk``. The
delay from ``sync_req`` to ``irq`` therefore depends on the phase of
``cfg_clk_out`` at the edge where ``sync_req`` changes. It is counted from the
``core_clk`` edge at which ``sync_req`` rises or falls at its pin to the edge
at which ``irq`` does the same at its pin.

.. list-table::
   :header-rows: 1

   * - ``sync_req`` changes at a ``core_clk`` edge that is
     - ``irq`` follows after
   * - a rising edge of ``cfg_clk_out``
     - 2 cycles
   * - a falling edge of ``cfg_clk_out``
     - 3 cycles

Both counts occur for the rise, because the last landing of an exchange can
fall in either phase of ``cfg_clk``.

The tile error terms reach the cfg half through the same kind of register.
Counted from the ``core_clk`` edge at which a tile's ``stat_err`` changes,
which is the edge at which its ``ERROR`` register changes, ``irq`` follows
after 4 cycles when that edge is a rising edge of ``cfg_clk_out`` and after 3
when it is a falling edge. This holds for a flag that is set and for one that
is cleared. A write of ``ERROR`` that clears the last enabled flag lowers
``irq`` at the edge at which its write response rises, unless the exchange-end
term holds it.

The term is a level and cannot be acknowledged. It holds ``irq`` high until
``sync_req`` falls at the next arm write or at a core reset, and ``irq`` then
falls as the table gives. After an arm, ``irq`` is low by the time the arm's
write response (``axi_bvalid``) is seen.

The interrupt handler therefore writes ``IRQ_ENABLE`` with bit 8 clear, and
sets bit 8 again only after the write response of the next arm, by which
time ``irq`` has fallen. Bit 8 set again earlier, while ``sync_req`` is still
high, raises ``irq`` again for the exchange that was already handled. A write
of ``IRQ_ENABLE`` acts on ``irq`` one ``cfg_clk`` cycle after its write
response rises, for bits 7:0 as for bit 8, so a write that clears bit 8
lowers ``irq`` then unless an enabled tile error holds it.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - resource
     - contenders
     - outcome
   * - landing bank
     - crossbar write, read port
     - the write wins; the read waits
   * - landing bank
     - two lanes walked in one cycle
     - the lower lane is written; the higher is dropped, ``BANK_CONFLICT``
   * - landing word
     - beats of two windows
     - the beat that lands last stays; a staged beat may land before or after
       a later beat of another window, so that order is free
   * - descriptor memories
     - bind read, configuration access
     - the bind wins; the configuration access waits
   * - descriptor slot
     - configuration write, armed window
     - the write is refused with SLVERR
   * - window map bit
     - retire or close, arm of the same tag
     - retire first; the arm is held three cycles, then accepted
   * - staging memory
     - staging write, replay read
     - the write wins; the replay waits
   * - AXI4-Lite
     - a write (address and data both received) and a read
     - the write is forwarded first
   * - configuration path
     - accesses to different tiles
     - one at a time, in AXI order

Resets
------

Each reset input is asynchronous and active low. Inside the group, each pin
clears its domain's synchronizer at once, and its release passes two stages
of the domain's clock. Both must be asserted together at power-on for at
least 12 ``core_clk`` cycles with the clock running. A reset of one domain
alone lasts at least two cycles of that domain, and ``cfg_clk_out`` keeps
running through it.

Below, edge n is the first rising edge that samples the pin low and edge r
the first that samples it high again, both of ``core_clk`` for
``core_rst_n`` and of ``cfg_clk_out`` for ``cfg_rst_n``. Edges written n+k
or r+k count ``core_clk`` edges. The pins are asynchronous, so a change close
to an edge may be taken at the next one. A falling pin reaches the parts of
the group over the length of the spine without a timed bound, so for a pin
that falls close to an edge some ports may take the reset one edge later
than others.

A core reset alone clears the tiles (contexts, window maps, arm queues,
staging, descriptor valid bits, error registers) and the core half of the
configuration bridge, and lowers ``sync_req``. ``IRQ_ENABLE`` is kept, bit 8
included, and ``irq`` falls after ``sync_req`` by the exchange-end phase rule.
The exchange-end term then stays low until the next exchange is closed and
ends, and raises ``irq`` again if bit 8 is still set. Descriptor memory and
landing memory keep their contents, but a descriptor must be written again
before its slot can be armed. The ports behave as follows.

.. list-table::
   :header-rows: 1

   * - port
     - in the reset
     - transfers caught by it
     - after it
   * - read ports
     - ``rdK_req_ready`` and ``rdK_rsp_valid`` low from edge n+2 to edge
       r+3
     - a request taken from edge n-1 to edge n+1 is dropped without a
       response, and so is a response not taken by edge n+1
     - ``rdK_req_ready`` high from edge r+4, where a waiting request is
       taken and then answered as in any other cycle
   * - AXI4-Lite
     - no address or data is taken after edge n+2 until the core half is
       out of reset
     - an access other than to ``IRQ_ENABLE`` taken at edge n, or passed
       to the core half earlier and not answered by edge n+1, completes with
       SLVERR (a write among the earlier ones may have reached its tile).
       One to ``IRQ_ENABLE``, or one that the group refuses, taken at edge
       n, n+1 or n+2 is answered at once. Any other taken at edge n+1 or
       n+2 waits and goes to the core half at the first rising edge of
       ``cfg_clk_out`` from edge r+7 (r+7 or r+8), and from there on is
       handled as in any other cycle, so a caught ``EXCH_CLOSE`` closes the
       exchange after the reset and a caught ``GROUP_STATUS`` read sees the
       tiles idle.
     - with no caught access waiting for the core half, a waiting transfer
       is taken at the first rising edge of ``cfg_clk_out`` from edge r+9 on
       (r+9 or r+10), and otherwise once that access has been answered

A cfg reset alone clears the AXI4-Lite block, ``IRQ_ENABLE`` and the cfg half
of the bridge, and lowers ``irq``. Bit 8 is cleared with the others, so
``irq`` stays low after the reset even while ``sync_req`` is high. The reset
does not affect ``sync_req``. Exchange traffic, landing and the read ports go
on. The AXI4-Lite block takes the reset at edge n itself, so from the next
``core_clk`` edge ``axi_awready``, ``axi_wready``, ``axi_arready``,
``axi_bvalid``, ``axi_rvalid`` and ``irq`` are low. An access taken at edge n
or earlier whose response has not been taken by edge n is dropped, and no
response of it appears during or after the reset. A request that the core
half has outstanding completes inside the tile, and its response is
discarded. The readies stay low until the core half is idle, and a transfer
waiting at the pins is taken at the third rising edge of ``cfg_clk_out``
after edge r at the earliest.

When both resets are asserted together, the cfg domain first takes its reset
as in a cfg reset alone, and then ``cfg_clk_out`` stops. Counted from the
first ``core_clk`` edge that samples both pins low, ``cfg_clk_out`` toggles as
usual up to the ninth edge after it and is low from the tenth. By then
``irq`` and the AXI ready and valid outputs are low, and the cfg domain keeps
that state while the clock is stopped. ``cfg_clk_out`` stays low until a
``core_clk`` edge samples either pin high, and rises again at the second edge
after that one. The cfg domain is then held in reset for the first three
rising edges of ``cfg_clk_out``, and after them follows ``cfg_rst_n`` as in a
cfg reset alone. A joint reset in which either pin is first sampled high by
the eighth edge leaves ``cfg_clk_out`` running, and each domain leaves its
reset as after a reset of that domain alone. One in which the first high pin
is sampled at the ninth or tenth edge stops the clock as a longer one does,
low at the tenth edge and rising at the second edge after the first high
pin. When both pins are first sampled high at the same ``core_clk`` edge r,
the group leaves the cfg reset exactly 4 ``cfg_clk`` cycles (8 cycles) after
it, at the fourth rising edge of ``cfg_clk_out``, and a waiting AXI4-Lite
transfer is taken at edge r+10. The read ports behave as in a core reset
alone. After a joint reset ``sync_req`` is low and bit 8 of ``IRQ_ENABLE``
reads 0 with bits 7:0.

In a reset held from power-on every register starts in an unknown state. The
core domain's outputs hold their reset values (``rdK_req_ready``,
``rdK_rsp_valid`` and ``sync_req`` low) from the eighth cycle of the reset on.
``cfg_clk_out`` has no defined phase until it is held low, from the eleventh
edge of the reset on. The cfg domain gets no defined clock edge before
``cfg_clk_out`` starts again, so ``irq`` and the AXI outputs are undefined
until the first rising edge of ``cfg_clk_out`` after the reset, and hold their
reset values from that edge on. Four-state simulation shows them unknown
until then.

In the first cycle after a reset ends, a port whose ready is high accepts a
transfer, which is handled as in any other cycle.

Test mode
---------

In shift mode ``scan_mode`` and ``scan_en`` are high and ``core_clk`` runs at
100 MHz. ``scan_mode`` makes ``cfg_clk`` follow ``core_clk``, so the
``cfg_clk`` chain shifts at the same rate as the others. The group has four
chains (three on ``core_clk``, one on ``cfg_clk``) and each tile six. No
chain crosses the tile boundary or mixes clocks. The divider and the reset
synchronizers are not on a chain.

Clock gates
-----------

From release 2.0 the SRAMs and most registers that hold still take their
clock through a gate (the plan, Clock gates). Nothing seen at the ports or
in the registers changes, including where a gate might be expected to show:

- A reset of either domain alone clears every register that this note says
  it clears, also one that no access reaches in the reset. A cfg reset thus
  clears ``IRQ_ENABLE`` bit 8 while the AXI ready signals are held low, and
  a core reset clears the window map and the descriptor valid bits.
- The landing and descriptor memories keep their contents through a reset
  of either domain, as before.
- In the first cycle after a reset ends, a transfer is taken as in any other
  cycle.
- In shift mode ``scan_en`` opens every gate, so every chain shifts as
  before.
