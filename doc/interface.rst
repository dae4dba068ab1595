Hazelnut-LDB interface
======================

This is what can be seen at the ports of ``hazelnut_ldb`` and in its
registers. The behaviour behind it is in the specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - clk_la
     - in
     - 1
     -
     - link A clock, 74.25 MHz
   * - la_smp
     - in
     - 140
     - clk_la
     - link A samples, 28 per lane, lane l at bits 28l to 28l+27
   * - la_code
     - out
     - 25
     - clk_la
     - link A fine delay codes, lane l at bits 5l to 5l+4
   * - clk_lb, lb_smp, lb_code
     - in, in, out
     - 1, 140, 25
     - clk_lb
     - as link A, mode_a only
   * - clk_pll
     - in
     - 1
     -
     - chip PLL clock, 120 MHz
   * - ppi_data
     - out
     - 32
     - clk_core
     - lane l byte at bits 8l to 8l+7
   * - ppi_req
     - out
     - 4
     - clk_core
     - HS request of each data lane
   * - ppi_lane_en
     - out
     - 4
     - clk_core
     - lanes in use: 1111 in mode_a, 0111 in mode_b, 0000 in reset and until
       the first frame start after it; the mode's lanes are driven from that
       frame start whether video is enabled or not
   * - ppi_clk_req
     - out
     - 1
     - clk_core
     - clock lane HS request, high while video is enabled, from the first
       core cycle after reset (see PPI)
   * - ppi_ready
     - in
     - 1
     - clk_core
     - the transmitter takes the requested lanes' bytes in this cycle
   * - rst_la_n, rst_lb_n, rst_core_n
     - in
     - 1 each
     - asynchronous
     - domain resets, active low
   * - mode_sel
     - in
     - 1
     - asynchronous
     - 0 for mode_a, 1 for mode_b
   * - sts_lock
     - out
     - 2
     - clk_pll
     - bit 0 link A locked, bit 1 link B locked
   * - sts_err
     - out
     - 4
     - clk_pll
     - sticky error flags, see below
   * - clk_tst
     - in
     - 1
     -
     - scan clock, 25 MHz
   * - test_mode, scan_en
     - in
     - 1 each
     - static
     - test clock and reset control, scan shift enable
   * - scan_in, scan_out
     - in, out
     - 16 each
     - clk_tst
     - scan chains

Input timing
~~~~~~~~~~~~

Link samples are valid from 5.4 ns to 14.1 ns after the rising edge at their
clock pin, and codes are required 6.1 ns before the rising edge at the clock
pin. A code driven after rising edge ``n`` reaches word ``n+3``. The PPI
outputs have an output delay of 3.75 ns and ``ppi_ready`` an input delay of
4.2 ns in mode_a, and 45% and 50.4% of the period in mode_b. Status outputs
have half the clk_pll period.

Error flags
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bit
     - set by
   * - sts_err[0]
     - link A lost lock after locking, or a lane rotation left its range
   * - sts_err[1]
     - the same for link B, in mode_a only
   * - sts_err[2]
     - deskew: FIFO full at a write (in mode_a only), empty at a read, or a
       line start without a link B first word at the head
   * - sts_err[3]
     - configuration packet with a bad CRC or address byte, configuration
       write dropped, line buffer overrun or overlong line, line event lost

A stopped link clock sets no sts_err[0] or sts_err[1], because its aligner no
longer runs. Its lock bit falls instead. In mode_a a stopped or reset link B
sets sts_err[2], because the deskew read side finds no link B line. When link
B's clock stops or starts again inside an active line in mode_a, the odd
pixels of that line are undefined, because link B's words after the restart start a line of
their own in the deskew FIFO.
Every flag stays set until rst_core_n. Link B's own events (its loss of lock,
its lane range and a full FIFO at its write) set no flag while the block is
in mode_b, in which link B is idle. At a mode switch the status
register takes the new mode 13 to 15 clk_pll cycles after ``mode_sel``
changes (7 on a switch to mode_a with clk_la stopped, and 16 at the latest),
and an event is judged by the mode in force when it reaches the register. The specification (section Status) gives the exact
window.

PPI
---

The block raises ``ppi_req[l]`` for each lane that has a byte in the current
cycle of a burst, with the bytes on ``ppi_data``. A rising edge of clk_core
with ``ppi_ready`` high takes the bytes of all requested lanes, and the next
bytes follow in the next cycle. The bytes are held while ``ppi_ready`` is low.
A burst's bytes are spread as byte ``i`` on lane ``i mod N`` in burst cycle
``i div N``, with N of 4 in mode_a and 3 in mode_b, so at the end of a burst
the lanes without a last byte drop their request first. Between bursts every
request is low for at least one cycle. The transmitter may hold ``ppi_ready``
low for any number of cycles. The block drives ``ppi_clk_req`` high from the
first core cycle after reset while video is enabled. That cycle comes within 7
clk_pll cycles after rst_core_n rises in mode_a, and within 28 in mode_b, where
the core is held until clk_core runs from clk_la (5.5 and 21.0 to 22.6 cycles
in the bench's runs resets, core_reset_b, clock_stop and stream_b).

In mode_b the D-PHY's byte clock is a copy of clk_la. When clk_la stops and
starts again, clk_core runs only once the clock switch's enable chain is on,
six to eight clk_la edges after the restart, and a transmitter with
``ppi_ready`` high takes the held bytes again on each of those edges. A burst
in which clk_la stops is therefore lost.

Packets
-------

The block sends DSI packets with these data types:

.. list-table::
   :header-rows: 1

   * - packet
     - data type
     - form
   * - VSS, VSE, HSS, HSE
     - 0x01, 0x11, 0x21, 0x31
     - short, data bytes 0
   * - blanking
     - BLANK_DT register, 0x19 by default
     - long, payload of zero bytes
   * - pixels
     - DT_PIXEL register, 0x3E by default
     - long, RGB888, bytes R, G, B for each pixel in line order
   * - command
     - from the command table
     - short

Every packet's first byte is the data identifier. The sync, blanking and pixel
packets carry the virtual channel from CTRL in bits 7 and 6 and their data type
in bits 5 to 0. A command packet sends bits 7 to 0 of its CMD_e_HEAD unchanged.
A short packet is the identifier, two data bytes and the ECC. A long packet is the identifier, the
word count low byte and high byte, the ECC, the payload and the checksum low
byte and high byte. The ECC is the DSI 6-bit Hamming code over the first three
bytes, in bits 5 to 0 of the fourth. The checksum is the CRC-16 with the
polynomial x^16 + x^12 + x^5 + 1, initial value 0xFFFF, taking each byte
least significant bit first, without a final inversion.

Configuration packets
---------------------

Configuration packets are carried on link A's RES bit, one bit per link A
cycle, in cycles with VS high and DE low. A packet is 40 bits, each byte most
significant bit first:

.. list-table::
   :header-rows: 1

   * - byte
     - content
   * - 0
     - start, 0xD5
   * - 1
     - address: bits 7 and 6 zero, bits 5 to 0 the register
   * - 2
     - data bits 15 to 8
   * - 3
     - data bits 7 to 0
   * - 4
     - CRC-8 of bytes 1 to 3

The CRC-8 has the polynomial x^8 + x^2 + x + 1 (0x07), initial value 0x00,
most significant bit first, no final inversion. The receiver hunts for the
start byte in the bit stream, then takes the next 32 bits. A packet is dropped
if VS falls, DE rises or link A unlocks before its last bit. A packet with a
bad CRC or a nonzero address bit 7 or 6 is dropped and sets sts_err[3]. A good
packet is written once. The receiver takes RES bits from the tenth link A cycle
after the lock, up to nine link cycles after sts_lock[0] rises, so the host
starts its first packet at least ten link cycles after sts_lock[0] rises. A good packet that completes while the previous write
is still in its handshake is dropped and sets sts_err[3]. Packets may follow
each other with no idle bits.

Registers
---------

The register file holds 64 registers of 16 bits, all written by configuration
packets, and every address is in use. None can be read back over a port; their
effect is seen in the DSI stream. The packetizer uses a shadow copy of the
whole file, which takes the file at a frame start only when a commit (CTRL bit
15) is pending. A write therefore takes effect from the first frame start after
the next commit.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - default
     - fields
   * - 0x00
     - CTRL
     - 0x0001
     - bit 0 video enable, bit 1 sync pulses (0 sends sync events only), bit
       2 command table enable, bits 7 and 6 virtual channel, bit 15 commit
       (1 loads the shadow copy at the next frame start's commit point, 0 has
       no effect, cleared by that load), bits 14 to 8 and 5 to 3 unused
   * - 0x01
     - HACT_A
     - 1920
     - pixels per line in mode_a, a multiple of 4, at most 1920; the pixel
       packet carries the first HACT pixels of the line, and with HACT above
       the source's line the pixels past its end are undefined
   * - 0x02
     - HACT_B
     - 1280
     - pixels per line in mode_b, a multiple of 4, at most 1920, taken as
       HACT_A is
   * - 0x03
     - HBP_B
     - 772
     - blanking payload bytes after the start packet in mode_b
   * - 0x04
     - HSA
     - 114
     - blanking payload bytes between the start packet and HSE with sync
       pulses
   * - 0x05
     - DT_PIXEL
     - 0x003E
     - data type of the pixel packet, bits 5 to 0
   * - 0x06
     - CMD_COUNT
     - 0
     - command table entries sent at each frame start, 0 to 28; a larger
       value sends 28
   * - 0x07
     - BLANK_DT
     - 0x0019
     - data type of blanking packets, bits 5 to 0
   * - 0x08 + 2e
     - CMD_e_HEAD
     - 0
     - command entry e (0 to 27): bits 7 to 0 the data identifier, bits 15 to
       8 the first data byte
   * - 0x09 + 2e
     - CMD_e_DATA
     - 0
     - bits 7 to 0 the second data byte, bits 15 to 8 unused

Programming sequence
~~~~~~~~~~~~~~~~~~~~

The host sends a group of writes in the VS lines, in any order and over as
many VS lines and frames as it needs, and ends the group with a CTRL write
that has bit 15 set and carries CTRL's new value. The next frame start loads
the whole group, and every frame is built either from the set committed before
or from the whole new one.

The load comes at the frame start's commit point, a fixed number of link cycles
after VS rises at link A's pins, whatever ``ppi_ready`` does. It takes every
register as it stands at that point, so the next group must start after it.
The host may start the next group 2 link cycles after VS rises at link A, in
the third link cycle with VS high, or later. VS is taken to rise with HS at a
line start, as in the usual video timing. A VS that rises later in a line
starts its frame at the next line start, and the count then runs from there.

.. list-table::
   :header-rows: 1

   * - figure
     - mode_a
     - mode_b
   * - commit point after VS rises at link A, in link cycles
     - 44.1 to 45.7
     - 47 to 48
   * - first write of a group that starts 2 link cycles after VS rises, in
       core cycles after the commit point
     - 6 to 7
     - 3

A write in the commit point's own cycle is already left out of the load, so a
group that starts 2 link cycles after VS rises has 6 core cycles to spare in
mode_a and 3 in mode_b. The frame start reaches the core through the link A
delay of the deskew FIFO (36 link cycles at a ``DESKEW_DEPTH`` of 64), the merge
and the line buffer, while a write waits for the 40 bits of its packet and its
own crossing. The word alignment of link A moves both by one link cycle
together, and in mode_a the phase of clk_pll against clk_la moves each by up to
a core cycle. A smaller ``DESKEW_DEPTH`` brings the commit point earlier. The
figures were measured in the simulator on the RTL, at 44 frame starts in each
of seven runs in each mode.

A burst that the transmitter holds over a frame start keeps the settings it
started with, and the frame's own bursts are built from the new set. This holds
as long as the packetizer loses no line event. Once it does (sts_err[3]), the
burst of an event that waited over the frame start, and the command packets of
a frame start burst that is a whole frame late, are built from the new set.

For example, a host that rewrites all 64 registers needs 2,560 link cycles. If
it starts in the last VS line of frame n, it ends in the VS lines of frame
n+1 with CTRL = 0x80C7 (video, sync pulses, command table, virtual channel 3).
Frame n+1 is still built from the old set and frame n+2 from the new one.

After rst_core_n or a mode switch every register holds its default and no
commit is pending, so the first frame uses the defaults until the host writes
and commits its set again. A configuration request raised within two core
cycles after the core leaves reset may be acknowledged without a write, so the
host sends its first packet only after rst_core_n has ended (specification,
Resets). A link A reset can drop
the write in flight, so the host repeats a group that was in flight during
rst_la_n.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - A configuration write and the packetizer's use of the same register
     - The packetizer reads only the shadow copy, so the frame in flight keeps
       its value and the write is used from the first frame start after the
       next commit.
   * - A configuration write and the shadow load in the same core cycle
     - The shadow gets the value from before the write. A commit written in
       that cycle stays pending for the next frame start.
   * - A write after a commit and before the commit point that loads it
     - The write is loaded with the committed set.
   * - A frame start while ``ppi_ready`` holds a burst
     - The commit point does not wait for the burst, which keeps its settings.
       The frame's bursts use the new set.
   * - A CTRL write with bit 15 low while a commit is pending
     - The commit stays pending, and CTRL's new value is loaded with it.
   * - Two configuration packets closer than the handshake
     - The first is written, the second is dropped and sets sts_err[3].
   * - A configuration packet that completes while the previous request waits
       for a core held in reset or in a mode switch
     - The packet is dropped and sets sts_err[3], unless the status is still
       held in reset.
   * - Deskew FIFO full at a write and empty at a read at once
     - The write is dropped, the read gives zero, sts_err[2] is set.
   * - A line handed over while it is read
     - The reader reads only a bank whose line is complete. The writer does
       not step into the bank being read; it rewrites its own bank and sets
       sts_err[3].
   * - A line event during a burst
     - It is taken when the burst ends. A second one during the same burst is
       lost and sets sts_err[3].
   * - mode_sel changing during a switch
     - The switch in progress completes, and the next switch starts from the
       new mode.
