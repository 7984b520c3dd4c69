Lichinga-SJM interface
======================

Lichinga-SJM passes sixteen 12-bit samples a cycle from its west edge to its east edge, fits the injected pilot tone in each of the sixteen phases, reports each phase's static skew on the skew port and keeps averaged jitter spectra of the timing residuals. You configure it and read its memories with packets on two 32-bit streams. This page gives what you see at the ports and registers, and is the specification that the testbench is written from.

Ports
-----

All outputs change on the rising edge of their clock. Every core-domain port is timed against ``clk``, every packet port against ``cfg_clk``.

=====================  =====  ======  ==========  ===========================================================
Port                   Dir    Width   Clock       Function
=====================  =====  ======  ==========  ===========================================================
``clk``                in     1                   core clock, 140 MHz, or 160 MHz in the 160 MHz grade
``rst_n``              in     1                   core reset, low active, asserted asynchronously
``sample_in``          in     192     clk         phase p in bits 12p+11:12p, two's complement
``sample_out``         out    192     clk         ``sample_in`` delayed by exactly 4 cycles
``skew_value``         out    16      clk         skew of one phase, two's complement
``skew_phase``         out    4       clk         phase that ``skew_value`` belongs to
``skew_valid``         out    1       clk         high for the 16 cycles of a round
``alarm``              out    1       clk         sticky band-power alarm
``cfg_clk``            in     1                   configuration clock, 50 MHz, asynchronous to ``clk``
``cfg_rst_n``          in     1                   configuration reset, low active, asserted asynchronously
``cfg_in_data``        in     32      cfg_clk     request word
``cfg_in_first``       in     1       cfg_clk     marks the first word (header) of a request packet
``cfg_in_valid``       in     1       cfg_clk     request word valid
``cfg_in_ready``       out    1       cfg_clk     request word accepted when valid and ready are high
``cfg_out_data``       out    32      cfg_clk     response word
``cfg_out_first``      out    1       cfg_clk     marks the first word (header) of a response packet
``cfg_out_valid``      out    1       cfg_clk     response word valid
``cfg_out_ready``      in     1       cfg_clk     response word taken when valid and ready are high
``scan_en``            in     1                   scan shift enable, 0 in functional mode
``test_mode``          in     1                   bypasses the reset synchronizers, 0 in functional mode
``scan_in``            in     16                  scan chain inputs (chain 15 is on ``cfg_clk``)
``scan_out``           out    16                  scan chain outputs
=====================  =====  ======  ==========  ===========================================================

``scan_en`` and ``test_mode`` must be 0 in functional operation. The scan chains are inserted after synthesis, so in the RTL ``scan_out`` is 0 and ``scan_in`` is not read.

Time base
---------

Cycles are counted by the sample in stage 1 of the pass-through. When ``rst_n`` rises between two edges of ``clk``, the core leaves reset at the second rising edge after it, and the sample registered into stage 1 at the third rising edge is sample 0. Sample n is registered one edge after sample n-1, and cycle n is the clock cycle in which sample n is held in stage 1. Sample n lies in quadrant n mod 4, and four samples starting at a multiple of 4 form a frame. The 32-bit sample counter that the timestamp registers use holds n in cycle n and wraps.

Pass-through
------------

``sample_out`` in cycle n+3 equals ``sample_in`` registered at the edge that starts cycle n, so each sample leaves exactly four rising edges after it was registered, on every phase. The pass-through registers have no reset, so samples flow while either reset is asserted. ``sample_out`` is unknown until four edges after ``sample_in`` is first driven.

Fit lanes
---------

Each phase p has a lane that keeps four quadrant means m0 to m3. Each mean is a 36-bit two's complement number with 24 fraction bits, reset to 0 by ``rst_n``. For sample n of phase p, with value x and quadrant q = n mod 4, the lane forms

* the difference ``d = (x << 24) - m_q``, 37 bits, where m_q is the value after the update by sample n-4,
* the update ``m_q = m_q + (d >>> FIT_SHIFT)``, with a truncating arithmetic shift.

FIT_SHIFT is the value of the register in cycle n. Writes to it apply to every lane from the same sample on.

The in-phase and quadrature parts after the update by sample n are ``I_n = (m0 - m2) >>> 18`` and ``Q_n = (m3 - m1) >>> 18``, each 19 bits signed with 6 fraction bits.

Residuals
~~~~~~~~~

A capture stores one residual for two of the four quadrants of every frame: quadrants 1 and 3 when ``|I| >= |Q|``, otherwise quadrants 0 and 2. For sample n in a stored quadrant, the residual is ``r = d >>> 20`` (d as above, now with 4 fraction bits), negated when the pilot crosses zero falling there, and then saturated to 16 bits. The crossing is falling in quadrant 1 when ``I >= 0``, in quadrant 3 when ``I < 0``, in quadrant 0 when ``Q >= 0`` and in quadrant 2 when ``Q < 0``. The negation is done on the unsaturated value, so -2048 at a falling crossing gives +32767.

The quadrant pair and the four signs are taken once for each capture, from I and Q of sample S-8, where S is the first sample of the capture window, and hold for the whole window.

The two residuals of frame f are packed into one word, the earlier sample in bits 15:0 and the later in bits 31:16.

Capture
-------

A capture stores 64 frames (256 samples) of every phase, 128 residuals per phase. It starts at a frame boundary, at sample S (S mod 4 = 0), and its window holds samples S to S+255. Frame f of the window holds samples S+4f to S+4f+3.

A capture starts on a capture command or, in continuous mode, after each transform. Control arms a capture 17 cycles before S. S is the first frame boundary that is at least 18 cycles after the cycle in which the request takes its register (COMMAND, or CONTROL for CONTINUOUS), at least 18 cycles after the last cycle of a running self-test, and after the end (TRANSFORM_END) of the transform of every earlier capture. A capture command taken while a transform runs, or while a written capture waits for its transform, is held (STATUS.CAPTURE_HELD, section "Address map"). In continuous mode the held command and the next continuous capture are one and the same capture. A capture counts as running from its arming cycle S - 17 until CAPTURE_COUNT is incremented. A capture command during a capture, or a second command while one is held, is ignored.

The word of frame f of phase p is read at offset ``p * 64 + f`` of the capture window. Its contents are undefined until the first capture after ``rst_n`` has completed. All 64 words of every phase are written in every capture, so no residual is dropped.

When the last word of a capture is written, CAPTURE_COUNT is incremented, CAPTURE_TIME holds S, and a transform starts.

Spectrum engine
---------------

A transform reads the residuals of the last capture and updates the averaged power spectrum of each phase. It starts after the last write of a capture, and never while another transform or the clear pass runs. With x[0] to x[127] the residuals of one phase (x[2f] in bits 15:0 of word f and x[2f+1] in bits 31:16), bin k (0 to 63) is

* ``re = sum of x[n] * C[(k * n) mod 128]`` and ``im = - sum of x[n] * S[(k * n) mod 128]`` over n = 0 to 127,
* with the 16-bit twiddles ``C[m] = round(16384 * cos(2 pi m / 128))`` and ``S[m] = round(16384 * sin(2 pi m / 128))``, rounded to nearest,
* each product a 32-bit value, summed in n order into a 40-bit accumulator that saturates after each addition. Note that the sum of 128 products never exceeds 2^36 in magnitude, so the saturation never acts on residuals of 16 bits.

Then ``re' = sat16(re >>> POWER_SHIFT)``, ``im' = sat16(im >>> POWER_SHIFT)`` and ``P = re'^2 + im'^2``, an unsigned 32-bit value. The average A of the bin, an unsigned 32-bit value, becomes ``A + ((P - A) >>> AVG_SHIFT)``, with the difference taken as a 33-bit signed number and a truncating shift.

The band power of a phase is the sum of its new averages of bins BAND_LO to BAND_HI, taken as 38 bits. When ``BAND_LO > BAND_HI`` the sum is 0. When the band power of any phase exceeds the 38-bit BAND_THRESHOLD, ``alarm`` and the phase's bit in ALARM_PHASES are set. Both stay set until an alarm clear command. A set and a clear in the same cycle leave the alarm set.

ALARM_MASK (from release 1.2) holds one bit per phase. Each transform takes the mask when it starts, as it takes the band and the threshold. While bit p of the mask that the running transform took is set, phase p never sets ``alarm`` or its bit in ALARM_PHASES, whatever its band power. Its spectrum, averages and band power are computed as before, and the other phases raise the alarm as usual. Setting a mask bit clears nothing: an ``alarm`` or ALARM_PHASES bit that is already set stays set until an alarm clear command. While every transform since ``rst_n`` was released has taken a mask of 0, every output but ``scan_out`` behaves as in release 1.1 in every cycle, and so does ``scan_out`` outside scan shift, but for the data of STATUS bit 0 from release 3.2 (section "Address map", below the STATUS table) and while no COMMAND word with bit 3 set is sent (section "Memory self-test"). In scan shift the chains that hold the mask's 32 flip-flops are 16 flip-flops longer (section "Test").

POWER_SHIFT, AVG_SHIFT, BAND_LO, BAND_HI, BAND_THRESHOLD and ALARM_MASK are taken when a transform starts and hold for the whole transform. A transform takes the values that the registers hold in its first cycle, the cycle that TRANSFORM_START records and the first in which STATUS.TRANSFORM_BUSY is high. A write that changes a register at the clock edge that ends that cycle, or later, applies from the next transform, and one that changed it at an earlier edge applies to this transform. The interface gives no fixed latency from a word on ``cfg_in`` to the register write, so a test at the ports that writes close to a transform's start must accept either outcome.

The engine has MAC_LANES lanes (1, 2 or 4). One phase takes 64 / MAC_LANES groups of 128 cycles, one bin per lane in each group, and a transform takes 131,072 / MAC_LANES cycles plus at most 64 cycles of fill and drain. TRANSFORM_START holds the cycle of the transform's first read and TRANSFORM_END the cycle of its last averaged bin write, so a transform takes ``TRANSFORM_END - TRANSFORM_START + 1`` cycles. The block is delivered with one lane, and its transform takes 131,083 cycles. TRANSFORM_COUNT is incremented at its end.

The average of bin k of phase p is read at offset ``p * 64 + k`` of the spectrum window.

Every transform writes its new averages in groups of MAC_LANES bins, numbered from 0 over all phases in window order. Group g is written in the MAC_LANES cycles that end in cycle ``TRANSFORM_END - 128 * (1024 / MAC_LANES - 1 - g)``. A spectrum read served before the write of a bin returns its old average, and one served after it returns the new average.

Clear pass
~~~~~~~~~~

The spectrum banks are unknown at power-up. When the core leaves reset, and on an averaging restart command, a clear pass writes 0 to all 1,024 averages in 256 cycles. No transform starts and no spectrum read is served until it ends. A restart command that arrives while a transform runs is held, STATUS.RESTART_HELD is set, and the clear pass starts when the transform ends, before any later transform. A second restart while one is held is ignored, so one clear pass runs. Until the clear pass starts, spectrum reads return the old averages. A capture that is allowed meanwhile runs as usual, and its transform starts after the clear pass.

Memory self-test
----------------

From release 3.0 the block tests its eight SRAM macros, the four capture banks and the four spectrum banks, through the macros' own test ports at the core clock. You start the test with COMMAND bit 3 and read its result in the SELF_TEST register (address 0x0016). No port is added. A block that is sent no COMMAND word with bit 3 set behaves at every port and in every register read as release 2.1 did, and so does ``scan_out`` outside scan shift, but for the data of STATUS bit 0 from release 3.2 (section "Address map", below the STATUS table). In scan shift the chains are longer (section "Test").

Macro m of SELF_TEST's fail bits is capture bank m for m = 0 to 3, the bank that holds phases 4m to 4m+3 of the capture window, and spectrum bank m-4 for m = 4 to 7, the bank that holds the averages of the bins k with k mod 4 = m-4.

Start. A COMMAND write with bit 3 set starts the test only if the block is idle in the cycle in which the write takes the register. The block is idle when all of these hold in that cycle:

* CONTINUOUS is 0, and bits 0 and 1 of the same word are 0;
* no capture command waits to be armed, and no capture is armed, runs, waits for its transform or is being transformed; a capture command counts from the cycle after its write takes COMMAND, while STATUS bit 0 rises only in cycle S - 14;
* no transform or clear pass runs, no averaging restart is held, and no averaging restart written in the previous cycle waits to act.

Otherwise the start is refused: SELF_TEST.REFUSED is set, DONE and the fail bits keep the result of the last test, and nothing else changes. An alarm clear (bit 2) in the same word acts as usual in both cases. After a core reset the clear pass must end (STATUS bit 3 low) before a start is taken. A SELF_TEST read sent in a later packet than the start's write sees the outcome of that write: RUNNING or REFUSED is 1 (or DONE, if the test has already ended). Read REFUSED before you trust DONE: after a refused start DONE may still describe an earlier test.

Run. The test writes and reads every word of every macro with a March C- algorithm, ten operations on each word, first with the data background 0x55555555 and then with 0x00000000, the eight macros in step. It takes 5,127 cycles of ``clk`` from the cycle in which the write takes COMMAND to the first cycle in which SELF_TEST.DONE reads 1: 36.62 us at 140 MHz and 32.04 us at 160 MHz. The interface gives no fixed latency from a word on ``cfg_in`` to the cycle in which the write takes the register, so poll SELF_TEST until DONE is 1 rather than wait a fixed time. From the cycle after the start is taken until the test ends, STATUS bit 7 and SELF_TEST.RUNNING are 1, no capture, transform or clear pass starts, capture and restart commands are ignored, and window reads wait (section "Requests that meet"). The pass-through, the fit lanes, the skew rounds and ``alarm`` go on as usual, since they use no macro.

Result. When the test ends, RUNNING falls and DONE rises in the same cycle, and bit 8+m of SELF_TEST is 1 if macro m returned a word that differs from the one expected, in any bit of any read. A macro passes when DONE is 1 and its fail bit is 0. The fail bits and DONE read 0 while the test runs. They keep their values through refused starts until the next start that is taken, or ``rst_n``.

Banks after the test. The test's last element only reads, and every word of a macro that passed holds 0 at the end. The capture window then reads 0 until the next capture is written, and every average of the spectrum window is 0, as after a clear pass, so the next transform averages from 0. CAPTURE_TIME, CAPTURE_COUNT, TRANSFORM_START, TRANSFORM_END, TRANSFORM_COUNT, ALARM_PHASES and MASKED_OVER are not changed by the test. A macro that failed may hold any value in any word. After a test in which a spectrum bank failed, send an averaging restart, which clears the averages, before you rely on a transform.

=====  ===========  ======================================================================
Bit    SELF_TEST    Meaning
=====  ===========  ======================================================================
0      RUNNING      from the cycle after a start is taken until the test ends, the same as STATUS bit 7
1      DONE         a test has ended since ``rst_n`` was released or the last start was taken
2      REFUSED      the last COMMAND write with bit 3 set was refused; cleared when a start is taken
3      PASS         DONE is 1 and bits 15:8 are 0
15:8   FAIL         bit 8+m: macro m failed the last test that ended; 0 while DONE is 0
=====  ===========  ======================================================================

Other bits read 0. All of SELF_TEST is 0 after ``rst_n`` and is kept through ``cfg_rst_n``.

Skew port
---------

Every SKEW_INTERVAL samples, but never more often than every 512 samples, all sixteen lanes copy their I and Q in the same cycle. A counter of samples since the last copy starts at 0 after reset, and the copy is taken after sample n when the counter has reached ``max(SKEW_INTERVAL, 512) - 1``. With the default interval the copies are taken after samples 511, 1023, 1535 and so on.

For each phase the angle of (I, Q) is found by a vectoring CORDIC. A load step rotates the vector into the first quadrant and presets the angle z, in units of 1/65,536 of a turn:

==================  ====================  ==========
Signs               x, y                  z
==================  ====================  ==========
I >= 0, Q >= 0      I, Q                  0
I < 0, Q >= 0       Q, -I                 16,384
I < 0, Q < 0        -I, -Q                32,768
I >= 0, Q < 0       -Q, I                 -16,384
==================  ====================  ==========

x and y are 21-bit signed values and z is a 16-bit value that wraps. Sixteen iterations i = 0 to 15 follow. When y < 0, x becomes ``x - (y >>> i)``, y becomes ``y + (x >>> i)`` and z becomes ``z - T[i]``. Otherwise x becomes ``x + (y >>> i)``, y becomes ``y - (x >>> i)`` and z becomes ``z + T[i]``. The angle table T is round(atan(2^-i) * 65,536 / (2 pi)):

8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0.

The final z is the phase a_p of lane p. With n_pilot = PILOT_INDEX, the error is ``e_p = a_p - ((4 * n_pilot + 1) * p * 1024)``, the difference to lane 0 is ``d_p = e_p - e_0``, both wrapped to 16-bit signed values, and the mean is ``mean = (sum of d_p over p = 0 to 15) >>> 4``. The skew of phase p is ``sat16(((d_p - mean) * SKEW_SCALE) >>> 12)``, with SKEW_SCALE an unsigned 16-bit value, so 4096 gives one phase unit per skew unit.

PILOT_INDEX and SKEW_SCALE are taken at the copy and hold for that round. The results of a round leave on 16 consecutive cycles, phase 0 first, with ``skew_valid`` high and ``skew_phase`` equal to the phase. The result of phase 0 of a round whose copy followed sample n is on the port in cycle n + 300. ``skew_value`` and ``skew_phase`` are 0 while ``skew_valid`` is low.

Packets
-------

Requests arrive on ``cfg_in`` and responses leave on ``cfg_out``. A word moves when valid and ready are both high at a rising edge of ``cfg_clk``. The block takes only words that move, so you may change or withdraw a request word before it moves. It holds ``cfg_out_valid``, ``cfg_out_data`` and ``cfg_out_first`` steady until its word moves, unless a reset drops them (section "Resets"). While ``cfg_out_valid`` is low, ``cfg_out_data`` and ``cfg_out_first`` are 0. The first word of every packet is a header with ``first`` high. Every other word has ``first`` low.

=========  ========  =====================================================
Bits       Field     Meaning
=========  ========  =====================================================
31:28      opcode    1 write, 2 read, any other value is ignored
27:16      length    number of data words less one (1 to 4,096 words)
15:0       address   word address of the first data word
=========  ========  =====================================================

A write packet carries length+1 data words after its header, written to consecutive addresses. It gets no response. A read packet is the header alone. Its response is a header equal to the request's header, with ``cfg_out_first`` high, followed by length+1 data words read from consecutive addresses. Addresses wrap at 16 bits.

The decoder puts a read's response words into the response FIFO and decodes the next request as soon as they are in, waiting only while that FIFO is full. The FIFO holds eight words besides the one on ``cfg_out``, so a response of up to nine words fits whole. A write or command sent behind such a read acts at once even while ``cfg_out_ready`` holds the response back, and a capture command sent that way starts its capture while the response still waits. Responses keep the order of the reads, and a read's words are taken before any later request acts. A header with ``first`` high ends a write packet in progress: the words already written stay written, and the new header is decoded. A word with ``first`` low where a header is expected is dropped. A packet with another opcode is dropped up to the next header.

Address map
-----------

============  ==================  ====  ==========================================================
Address       Name                Kind  Contents
============  ==================  ====  ==========================================================
0x0000        CAPABILITY          RO    bits 2:0: MAC_LANES
0x0001        CONTROL             RW    bit 0: CONTINUOUS, reset 0
0x0002        COMMAND             WO    bit 0: capture, bit 1: averaging restart, bit 2: alarm clear, bit 3: memory self-test start (release 3.0); reads 0
0x0003        STATUS              RO    see below
0x0004        FIT_SHIFT           RW    bits 3:0, reset 8; a write outside 1 to 12 stores the nearest of them
0x0005        PILOT_INDEX         RW    bits 3:0, reset 0
0x0006        SKEW_SCALE          RW    bits 15:0, reset 4096
0x0007        SKEW_INTERVAL       RW    bits 15:0, reset 512; values below 512 act as 512
0x0008        POWER_SHIFT         RW    bits 4:0, reset 8
0x0009        AVG_SHIFT           RW    bits 3:0, reset 3
0x000A        BAND_LO             RW    bits 5:0, reset 1
0x000B        BAND_HI             RW    bits 5:0, reset 63
0x000C        THRESHOLD_LO        RW    bits 31:0 of BAND_THRESHOLD, reset 0xFFFFFFFF
0x000D        THRESHOLD_HI        RW    bits 5:0: bits 37:32 of BAND_THRESHOLD, reset 0x3F
0x000E        ALARM_PHASES        RO    bit p: phase p raised the alarm
0x000F        ALARM_MASK          RW    bit p: phase p never raises the alarm; bits 15:0, reset 0x0000 (release 1.2; reads 0 and ignores writes in 1.0 and 1.1)
0x0010        CAPTURE_TIME        RO    first sample S of the last completed capture
0x0011        TRANSFORM_START     RO    cycle of the last completed transform's first read
0x0012        TRANSFORM_END       RO    cycle of the last completed transform's last averaged bin write
0x0013        SAMPLE_COUNT        RO    the sample counter in the cycle of the read
0x0014        CAPTURE_COUNT       RO    bits 15:0: completed captures, wraps
0x0015        TRANSFORM_COUNT     RO    bits 15:0: completed transforms, wraps
0x0016        SELF_TEST           RO    memory self-test state and result (release 3.0; reads 0 in 1.0 to 2.1), section "Memory self-test"
0x1000-13FF   capture window      RO    word f of phase p at offset p * 64 + f
0x2000-23FF   spectrum window     RO    average of bin k of phase p at offset p * 64 + k
============  ==================  ====  ==========================================================

Unused bits and other addresses read 0, and writes to them and to read-only registers are ignored. All registers are reset by ``rst_n`` and kept through ``cfg_rst_n``.

===  ===============  ======================================================
Bit  STATUS field     Set while
===  ===============  ======================================================
0    CAPTURE_BUSY     a capture is armed (from cycle S - 14), in its window or writing its last words,
                      and then until its transform starts, also while the transform waits for a clear
                      pass (0 from cycle TRANSFORM_START of that transform)
1    CAPTURE_HELD     a capture command waits for a transform to end, from the cycle after the command takes COMMAND
                      to cycle TRANSFORM_END - 17 of that transform (0 from TRANSFORM_END - 16). A command taken in
                      TRANSFORM_END - 17 or later never sets it
2    TRANSFORM_BUSY   a transform runs
3    CLEAR_BUSY       the clear pass runs
4    RESTART_HELD     an averaging restart waits for a transform to end
5    ALARM            ``alarm`` is high
6    MASKED_OVER      a masked phase was over the threshold (release 1.4; reads 0 in 1.0 to 1.3), see below
7    SELF_TEST_BUSY   the memory self-test runs (release 3.0; reads 0 in 1.0 to 2.1)
===  ===============  ======================================================

So from cycle S - 14 of a capture until the end of its transform, bits 0 to 4 are never all 0. In releases 1.0 to 3.1 bit 0 fell in the cycle in which CAPTURE_COUNT was incremented, the cycle before TRANSFORM_START: in an idle block a STATUS read in that cycle, or in the cycle between the end of a clear pass and the start of a transform that waited for it, returned bits 0 to 4 all 0, and one during that wait showed CLEAR_BUSY alone. From release 3.2 bit 0 reads 1 in those cycles, and this is the one change of release 3.2 at the ports.

MASKED_OVER (from release 1.4) tells that a phase's band power crossed the threshold while ALARM_MASK kept it from raising the alarm. It is set at the end of the cycle of a transform's compare that would have set ``alarm`` and that phase's ALARM_PHASES bit had the phase not been masked: the compare of a phase's band power with BAND_THRESHOLD, over the threshold, with the phase's bit set in the mask that the transform took at its start. A phase that is not masked never sets it. It stays set until an alarm clear command (COMMAND bit 2) or ``rst_n``, and is kept through ``cfg_rst_n``, as ``alarm`` is. An alarm clear in the cycle of a setting compare leaves it set. It drives nothing but the read data of STATUS bit 6: not ``alarm``, not ALARM_PHASES and no port. While every transform since ``rst_n`` was released has taken a mask of 0, the flag stays 0, and every output but ``scan_out`` behaves as in release 1.3 in every cycle, as ``scan_out`` does outside scan shift, but for the data of STATUS bit 0 from release 3.2 (above) and while no COMMAND word with bit 3 set is sent (section "Memory self-test"); in scan shift the flag is one more flip-flop of a chain (section "Test"). A flag set under a mask stays set after ALARM_MASK is written back to 0, and reads 1, until an alarm clear. Once a transform has taken a mask, only the read data of STATUS bit 6 can differ from release 1.3. From release 1.5 the flag is a register of the RTL; its behaviour at the ports is that of release 1.4 in every cycle.

A STATUS read returns the flag as it stands in the cycle in which the read takes the register, whereas bit 5 is a copy of ``alarm`` registered one cycle later. A read taken in the cycle of the setting compare returns bit 6 as it stood before that compare, 0 unless an earlier compare set it and no alarm clear followed; one taken in any later cycle returns 1. Since the interface gives no fixed latency from a request to the cycle in which the read takes the register, a test at the ports that reads STATUS close to a compare must accept either value.

Requests that meet
------------------

====================================================  =================================================================
Case                                                  Outcome
====================================================  =================================================================
capture command during a transform                    held, and starts at S as section "Capture" gives it; CAPTURE_HELD as
                                                      section "Address map" gives it
capture command while a written capture waits for     held, and starts at S as section "Capture" gives it, after that transform
  its transform (a restart during the capture made    ends; CAPTURE_HELD as section "Address map" gives it
  the transform wait for the clear pass)
capture command during a capture                      ignored
restart command during a transform                    held (RESTART_HELD), the clear pass runs when the transform ends
restart command during a capture                      the clear pass runs at once, and the capture's transform waits for it
restart command during a clear pass                   ignored, and the running pass completes
capture window read during a capture                  waits until the capture's last word is written, then returns the new data
capture window read during a transform                served in a cycle that the engine leaves free, and returns the captured data
spectrum window read during the clear pass            waits until the clear pass ends, then returns 0
spectrum window read during a transform               served in a free cycle; returns the average before or after its update, whichever is in the bank at that cycle
spectrum window read that meets the first updates     each word returns 0 if it is read before its bin's new average is written, and
  after a clear pass (a held capture's transform      the new average if it is read after. Group g of the transform (MAC_LANES bins,
  starting as the clear pass ends)                    numbered from 0 over all phases in window order) is written in the MAC_LANES
                                                      cycles that end in cycle ``TRANSFORM_END - 128 * (1024 / MAC_LANES - 1 - g)``
write to FIT_SHIFT                                    applies to all lanes from the same sample on
write to PILOT_INDEX or SKEW_SCALE                    applies from the next round's copy
write to SKEW_INTERVAL                                compared with the running counter from the next sample, so a smaller value can take the next copy at once
write to POWER_SHIFT, AVG_SHIFT, band or threshold    applies from the next transform
write to ALARM_MASK during a transform                applies from the next transform; the running transform keeps the mask that it took at its start
write to ALARM_MASK at the edge that ends the         applies from the next transform, as a band or threshold write at that edge does
  transform's first cycle
write to ALARM_MASK while the alarm is set            clears nothing; ``alarm`` and ALARM_PHASES keep their bits until an alarm clear
masked and unmasked phases over the threshold         the unmasked phase sets ``alarm`` and its ALARM_PHASES bit; the masked phase sets neither,
  in one transform                                    and sets MASKED_OVER (release 1.4); an alarm clear clears all three
alarm clear in the cycle of a masked phase's compare  the clear acts on ``alarm`` and ALARM_PHASES, as in a cycle with no compare, and both are
                                                      cleared; a phase over the threshold sets MASKED_OVER, which that clear leaves set
alarm clear in the cycle of an unmasked phase's set   ``alarm`` stays set, ALARM_PHASES holds only the setting phase's bit, and the earlier bits are cleared
read of ALARM_MASK                                    bits 15:0 return the value last written since ``rst_n`` was released, else 0; bits 31:16 read 0
CONTINUOUS cleared during a capture, which runs       that capture and its transform complete, and no further capture starts.
  from its arming cycle S - 17                        A clear that takes CONTROL before a capture's arming cycle keeps that capture from starting
CONTINUOUS set while idle                             a capture starts at S as section "Capture" gives it
alarm set and alarm clear in one cycle                the alarm stays set
masked phase over the threshold, and alarm clear in   MASKED_OVER stays set, as the alarm does in a set and clear
  the cycle of its compare                              of one cycle; ``alarm`` and ALARM_PHASES are cleared
write to ALARM_MASK during a transform, then a        MASKED_OVER follows the mask that the transform took at its
  compare over the threshold                            start: a phase masked only by the new write sets ``alarm``, a
                                                        phase unmasked only by it sets MASKED_OVER
STATUS read in the cycle of a setting masked compare  bit 6 reads as before the compare in that cycle, 0 unless an earlier
                                                        compare set it, and 1 from the next (section "Address map"); bit 5
                                                        is not changed by it
``cfg_rst_n`` while MASKED_OVER is set                MASKED_OVER stays set
self-test start while the block is not idle (a        refused: SELF_TEST.REFUSED is set, DONE and the fail bits keep the last
  capture command, capture, transform or clear pass   test's result, and nothing else changes; the capture, transform, clear
  waits or runs, CONTINUOUS is 1, or a restart        pass or restart goes on as if no start was written (section "Memory
  waits; section "Memory self-test")                  self-test")
self-test start in one word with a capture or         the capture or restart acts as usual, and the start is refused (REFUSED)
  restart command (COMMAND bits 0 or 1)
self-test start in one word with an alarm clear       the clear acts as usual, and the start is taken if the block is idle
second self-test start during the self-test           refused (REFUSED); the running test goes on and its result is kept
capture command during the self-test                  ignored, not held; no capture starts and CAPTURE_COUNT is unchanged
averaging restart during the self-test                ignored; no clear pass runs, and STATUS.RESTART_HELD stays 0. A bank that
                                                      passed holds 0 in every average after the test
alarm clear during the self-test                      acts as usual on ``alarm``, ALARM_PHASES and MASKED_OVER
CONTINUOUS set during the self-test                   the first capture starts at S as section "Capture" gives it
capture window read during the self-test              waits until the test ends and is then served as in an idle block: it returns
                                                      the word that the test left (0 in a macro that passed), unless CONTINUOUS is
                                                      1, in which case it waits on for the capture that starts after the test and
                                                      returns that capture's word
spectrum window read during the self-test             waits until the test ends, then returns the word that the test left (0 in a
                                                      macro that passed)
register write during the self-test                   acts as usual; a band, threshold or mask write applies from the next transform
register read during the self-test                    served as usual; SELF_TEST reads RUNNING 1, DONE 0 and the fail bits 0
``rst_n`` low during the self-test                    the test stops at once and SELF_TEST reads 0; the macros' test port is released
                                                      with the reset, so words being written may keep any value. The capture window
                                                      is undefined until the next capture, and the clear pass after the release
                                                      writes 0 to every average, as after any core reset
``cfg_rst_n`` low during the self-test                the test runs on and ends as usual; SELF_TEST is kept, and a read in
                                                      progress is lost with no response, as after any configuration reset
command, register write or window read taken in       acts as in an idle block: a capture starts at S as section "Capture" gives
  the first cycle after the self-test ends            it, a window read is served, a start is taken and begins a new test
SELF_TEST read in the cycle in which the test         returns RUNNING 1 and DONE 0 if the read takes the register in the test's
  ends                                                last cycle, RUNNING 0 and DONE 1 from the next cycle
====================================================  =================================================================

In continuous mode a capture follows each transform, at the S that section "Capture" gives, and a transform follows each capture.

Resets
------

Each reset asserts asynchronously in its own domain. In the other domain its assertion and its release are both seen through a two-stage synchronizer and act there as a synchronous clear. The pointers of the bridge FIFOs cross through three stages, so a clear always reaches a FIFO half before the other half's cleared pointer does, and no stale word is delivered.

==============================================  ===================================================  ===================================================
What                                            ``rst_n`` low alone                                  ``cfg_rst_n`` low alone
==============================================  ===================================================  ===================================================
pass-through                                    keeps flowing                                        keeps flowing
fit means, captures, transforms, skew rounds    reset; ``skew_valid`` and ``alarm`` are 0            kept and running
registers                                       reset to the values in the address map               kept
spectrum banks                                  cleared by a clear pass after release                kept
memory self-test and SELF_TEST                  stopped; SELF_TEST reads 0                           kept and running
bridge FIFOs, packet decoder, response framer   cleared                                              cleared
packet in progress, waiting read                lost, with no response                               lost, with no response
``cfg_in_ready``, ``cfg_out_valid``             0 from two ``cfg_clk`` edges after assertion         0 at once
==============================================  ===================================================  ===================================================

Each reset must be held low for at least 80 ns (four ``cfg_clk`` cycles) while both clocks run, so that the other domain sees it. Request words that ``cfg_in`` accepts in the two ``cfg_clk`` cycles before it learns of a core reset are dropped with the packet in progress. ``cfg_in_ready`` and ``cfg_out_valid`` stay 0 until both domains are out of reset, and neither stream moves a word while the logic behind it is in reset. A response that is cut short by a reset is never completed. You recognize it by a header that arrives before its last data word, and drop it. After either reset the decoder drops request words until one with ``cfg_in_first`` high, so the rest of a request that was cut short is never decoded as a new packet.

Test
----

With ``test_mode`` high the reset synchronizers pass the reset pins straight through. With ``scan_en`` high every flip-flop shifts along its chain and every clock gate is open. In scan shift both clocks run at 25 MHz. Release 1.2 inserted the 16 ALARM_MASK flip-flops into chain 12 and their 16 per-transform copies into chain 6, both on ``clk``, so those chains were 16 flip-flops longer than in release 1.1. From release 1.3 the chains are stitched anew from the layout: the 15 chains on ``clk`` hold 637 or 638 flip-flops and chain 15 on ``cfg_clk`` 342, 9,906 in all. The chain that holds a given flip-flop, and its place in it, follow the layout of each release. Release 1.4 puts the MASKED_OVER flip-flop into chain 5 on ``clk``, which grows from 637 to 638 flip-flops, 9,907 in all. Release 1.5 stitches the chains anew from its layout, with the flag on chain 6: the 15 chains on ``clk`` hold 637 or 638 flip-flops and chain 15 on ``cfg_clk`` 342, 9,907 in all. Release 2.0 adds no flip-flop and stitches the chains anew from its own layout, with the flag on chain 10: chains 0, 3, 6, 9 and 12 on ``clk`` hold 637 flip-flops, the other ten on ``clk`` 638, and chain 15 on ``cfg_clk`` 342, 9,907 in all. Release 2.1 keeps that layout as its standard outline and stitches the chains of its compact outline from that outline's layout, with the same lengths and the flag on chain 6. Release 3.0 adds the memory self-test's 57 flip-flops and stitches the chains of both outlines anew from their layouts: chains 0, 1, 3, 5, 7, 9, 11 and 13 on ``clk`` hold 641 flip-flops, the other seven on ``clk`` 642, and chain 15 on ``cfg_clk`` 342, 9,964 in all, with the flag on chain 9 of the standard outline and chain 8 of the compact one. The chain list of each release and outline is among its views (``views/`` and ``views/compact/``).

Spare cells
-----------

From release 1.3 the layout holds 276 groups of spare cells (4,968 cells, among them 276 spare flip-flops and 276 spare clock gates) for changes made after tape-out in the metal layers alone. They serve no function: their inputs are tied, their outputs are open and their clock pins are tied low. No port, register or scan chain reaches them, and nothing seen at the ports depends on them. Release 1.4 made MASKED_OVER from 10 of them, in three groups, wired in metal alone. Release 1.5 makes it in the RTL and places the 276 groups anew on the same grid, all unused.
