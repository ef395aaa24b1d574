.. ==========================================================================
.. interface.rst  Ports, registers and access rules of tieq
.. ==========================================================================

==========================
tieq interface: datasheet
==========================

1. Ports
========

The ports are listed by interface in the following table. Input and output
delays are measured from the mean clock arrival at the registers of the port.

=============================  ===  =====  ===============  ==========================
Port                           Dir  Width  Edge             Clock and budget
=============================  ===  =====  ===============  ==========================
clk_dsp                        in   1      south, middle    1.0 ns
dsp_rst_n                      in   1      south, middle    asynchronous, active low
adc_data                       in   80     south, west      clk_dsp, 450 ps input
adc_frame                      in   1      south, west      clk_dsp, 450 ps input
acq_data                       out  192    south, east      clk_div2, 900 ps output
acq_valid                      out  1      south, east      clk_div2, 900 ps output
acq_frame                      out  1      south, east      clk_div2, 900 ps output
acq_phase                      out  1      south, east      clk_dsp, 450 ps output
clk_reg                        in   1      west             10 ns
reg_rst_n                      in   1      west             asynchronous, active low
reg_req, reg_we                in   1      west             clk_reg, 4 ns input
reg_addr                       in   16     west             clk_reg, 4 ns input
reg_wdata                      in   32     west             clk_reg, 4 ns input
reg_ack                        out  1      west             clk_reg, 4 ns output
reg_rdata                      out  32     west             clk_reg, 4 ns output
test_mode, scan_en             in   1      east             static in func
scan_in                        in   9      east             shift: 2 ns
scan_out                       out  9      east             shift: 2 ns
=============================  ===  =====  ===============  ==========================

In shift mode every port has 2.0 ns each way against the 5 ns clock. Chains 0 to
7 (scan_in[7:0], scan_out[7:0]) shift on clk_dsp, chain 8 on clk_reg.

2. Pin order
============

The input bus is placed in the converter's order along the south edge, west to
east: slot k = 0 to 7 (adc_data[10k+9:10k]), each slot from bit 0 to bit 9,
then adc_frame. Slot k carries time index j = bitrev3(k) (see the specification,
section 2.2). The output bus is placed in time order along the south edge, east
of clk_dsp and dsp_rst_n: sample m = 0 to 15 (acq_data[12m+11:12m]), each from
bit 0 to bit 11, then acq_valid, acq_frame and acq_phase. The pin script in
flow/ writes both orders from these rules.

3. Register port protocol
=========================

The port is a four-phase handshake synchronous to clk_reg at the pins:

1. The host drives reg_addr, reg_we and reg_wdata and raises reg_req.
2. The block raises reg_ack when the access is done. For a read, reg_rdata is
   valid while reg_ack is high. A write leaves reg_rdata unchanged, except
   that a write to STATUS returns the STATUS word as a read does.
3. The host lowers reg_req and may then change reg_addr, reg_we and reg_wdata.
4. The block lowers reg_ack at the second clk_reg edge after reg_req falls.
   The host raises reg_req again only after it has seen reg_ack low.

The clk_reg front end answers the STATUS word by itself. Every other address is
passed to the clk_div4 side through a two-stage synchronizer, with the address,
write flag and write data held in registers that have no reset. The read data
comes back the same way. Forwarded accesses alternate between two request and
acknowledge pairs. The clk_div4 side acts on the synchronized request levels
and raises the acknowledge of the pair that it took when the access is done,
then lowers it once that request has fallen. The front end takes only the
acknowledge of the pair of its current access.

4. Register map
===============

Addresses are word addresses. The registers are listed in the following table.
Unlisted addresses read as 0, ignore writes and are acknowledged.

===============  ===========  ====  ============================================
Address          Name         Acc   Content
===============  ===========  ====  ============================================
0x0000           STATUS       R     front end: [0] DSP in reset, [1] locked,
                                    [2] frame error
0x0010           CTRL         RW    [0] ADAPT_EN (reset 0)
0x0011           COMMAND      RW    write: [0] LOAD, [1] RESTORE,
                                    [13:8] FIR_SET, [20:16] INNER_SET;
                                    read: [0] busy, [13:8], [20:16] as written
0x0012           STEP         RW    [7:0] MU_INNER, [15:8] MU_FIR (reset 16, 16)
0x0013           PASS         R     [15:0] completed passes, [18:16] kind of the
                                    last completed pass (0 before the first),
                                    [24] collecting, from the start of the
                                    pass, its wait for the first block
                                    included, [25] stepping
0x0100 + p       INNER        RW    path p: [9:0] o, [20:10] g, [31:21] k
0x0120 + p       INNER_FRAC   RW    path p: [9:0] F of o, [19:10] F of g,
                                    [29:20] F of k
0x0140 + 4r + i  FIR          RW    [15:0] c(r, i), for i < NTAPS
0x0150 + 4r + i  FIR_FRAC     RW    [9:0] F of c(r, i), for i < NTAPS
0x1000 + 256b    RESIDUAL     RW    residual bank b (0 to 15), word a (0 to 255)
+ a
0x2000 + 256r    INNER_SET    RW    inner tap-set memory of T/H r, word 8 set + s
+ w
0x3000 + 256h    FIR_SET      RW    first-rank tap-set memory h, 64-bit word
+ 2w + u                            w = 4 (set mod 32) + r, half u
===============  ===========  ====  ============================================

Bits that a register does not list read as 0, except that INNER_FRAC [31:30]
and FIR_FRAC [31:10] repeat the sign of the fraction below them.

The STATUS bits pass through two-stage synchronizers into clk_reg. A write to
INNER or FIR sets the coefficient word W and clears its fraction. A write to
INNER_FRAC or FIR_FRAC sets the fraction. These registers are the shadow bank;
nothing reaches the datapath before a load. Fractions are 10-bit two's
complement, sign-extended on read.

FIR_SET memory h holds sets 32h to 32h + 31. Word w = 4 (set mod 32) + r holds
the taps of T/H r, tap i in bits 16i + 15 to 16i, and half u selects bits 31:0
(u = 0) or 63:32 (u = 1) of that word. INNER_SET memory r holds word 8 set + s
as the inner word of path 8r + s.

Writing COMMAND with LOAD set issues a load (specification, section 7.6).
Writing it with RESTORE set copies FIR set FIR_SET and inner set INNER_SET into
the shadow bank, clears their fractions and then issues a load. With LOAD and RESTORE both
set, the write acts as RESTORE, with one load. A command waits
while the LMS engine is stepping, and RESTORE abandons a pass that is
collecting. The write is acknowledged when the command is taken, and COMMAND
reads busy until the command and its load are done, so a host that needs the
new set live polls COMMAND.

5. Requests that meet
=====================

Requests from the register port, the residual extractor and the LMS engine can
meet on one memory or shadow word. The outcome of each case is listed in the
following table.

=================================================  ================================
Case                                               Outcome
=================================================  ================================
Port and extractor on a residual bank, one cycle   extractor first, port one cycle
                                                   later (a read returns the new
                                                   word)
Port write and extractor write, same word          order free: the port must not
                                                   write residuals while a pass
                                                   collects
Port and LMS read on residual banks, one cycle     port first, LMS one cycle later
Port and tap-set RESTORE on a tap-set memory       port first, RESTORE one cycle
                                                   later
Port write and LMS step on one shadow word         port write kept, that step lost
Port write in the clk_div4 cycle after a load      held one clk_div4 cycle
Port LOAD and LMS load in one clk_div4 cycle       one load
LOAD or RESTORE during LMS steps                   waits for the pass to end, and
                                                   merges with the pass's own load
LOAD or RESTORE while a pass waits for its first   the pass restarts under the new
block or collects                                  set
Port write and a RESTORE copy on one shadow        order free: the host must not
word                                               write the shadow bank while
                                                   COMMAND reads busy
COMMAND written while it reads busy                forbidden: the host writes
                                                   COMMAND only when it reads not
                                                   busy
=================================================  ================================

Because the port goes first on every shared resource, a port access on the
clk_div4 side takes at most five clk_div4 cycles once the request is seen.

6. Resets and the first access after them
=========================================

The outcome of each reset for the port is listed in the following table.

=========================================  =====================================
Case                                       Outcome
=========================================  =====================================
reg_rst_n during an access                 the reset takes effect at the second
                                           clk_reg edge after reg_rst_n falls,
                                           and reg_ack may still rise before
                                           it; the internal request then falls,
                                           the div4 side completes an access it
                                           has taken, so a write is done whole
                                           or not at all, and reg_ack is low
First request after reg_rst_n ends         accepted after 16 clk_reg cycles and
                                           once both returned acknowledges read
                                           low, so no old acknowledge answers it
dsp_rst_n during an access                 not done again if the div4 side
                                           acknowledged it before the reset:
                                           the acknowledge stays up until the
                                           request falls; else done again
                                           after the divided domains leave
                                           reset (a memory write possibly
                                           twice, same result), unless
                                           reg_rst_n lowered the request
                                           before then (row above)
Request to STATUS, any time                answered by the front end
Request to other addresses while the       waits; reg_ack rises once the
divided domains are in reset               divided domains leave reset
Request in the first cycle after dsp       served in turn; the shadow bank
reset ends                                 holds its defaults
=========================================  =====================================

No port accepts a transfer while the logic behind it is in reset. Without
adc_frame after dsp_rst_n the divided domains stay in reset, so only STATUS is
answered, and it shows DSP in reset, not locked.

The div4 side forgets an access that it has not answered when the divided
domains are reset. Its request synchronizer has no reset, so at the first
clk_div4 edge after E(b), the last edge of the reset (specification, section
5.2), it holds the request sampled during the reset, which a four-state
simulation shows as unknown after power-up until the lock. The div4 side takes
no request at that edge. A request held over the reset is taken, at the second
clk_div4 edge after E(b), only if it was still high at E(b) and its access was
not acknowledged before the reset. A request that falls within the aperture of
the synchronizer at E(b) may be taken or not. From that capture edge on, the
access passes the remaining stages of the table below.

An access that the div4 side has acknowledged keeps that acknowledge through a
reset of the divided domains until the div4 side sees its request low, and is
not done again. reg_ack rises on that acknowledge, before or after E(b); a
read returns the word that the div4 side read before the reset, which stays
unchanged until the request falls; and a register or shadow word that a write
set holds its default after the reset, while a memory word keeps the write.
The front end starts its next access only once both acknowledges read low, so
the held words never change while the div4 side can still take the old
request.

An access that the div4 side had not acknowledged at the reset is done after
it, from the capture edge above, and reg_ack rises on the repeat's own
acknowledge. A memory write cut between its grant and its acknowledge is then
done twice, with the same result. A read done again returns the value after
the reset. The div4 side loads the read word at the clk_div4 edge at which it
raises the acknowledge, and changes it only for a later access. The front end
takes the word two clk_reg cycles after the first stage of its synchronizer
has taken that acknowledge, so the word has been steady for more than the 4 ns
that the constraints give the path, and reg_rdata carries one whole word with
reg_ack high.

The wait of 16 clk_reg cycles after reg_rst_n must outlast the longest access.
An access from reg_req to reg_ack passes the stages in the following table. Each
synchronizer is counted with the wait for its first clock edge and its two
stages.

===============================================  ========  ======
Stage                                            Clock     Cycles
===============================================  ========  ======
Input register of reg_req                        clk_reg   1
Request register                                 clk_reg   1 or 2
Request synchronizer and capture                 clk_div4  3
Access on the clk_div4 side (section 5)          clk_div4  5
Acknowledge synchronizer                         clk_reg   2
reg_ack register                                 clk_reg   1
===============================================  ========  ======

The request register takes the second cycle when a returned acknowledge
still reads high. The clk_div4 side lowers that acknowledge within three
clk_div4 cycles after reg_ack rises, and the front end samples it for the next
request four clk_reg cycles after that edge at the earliest. The second cycle is
therefore taken only when three clk_div4 cycles are longer than four clk_reg
cycles.

At the operating point (clk_dsp 1 ns, clk_reg 10 ns) the longest access is 5
clk_reg and 8 clk_div4 cycles, which is 82 ns against the 160 ns of the wait.
The wait covers the longest access for clk_dsp periods up to 3.3 ns at a 10 ns
clk_reg. Above that period the request register can take its second cycle, and
the sum of 6 clk_reg and 8 clk_div4 cycles exceeds the wait. A synchronizer
whose first stage resolves late adds one cycle of its own clock at each
crossing. That gives 96 ns at the operating point and lowers the largest
clk_dsp period to 2.5 ns.

The quarter-rate runs of the testbench (clk_dsp 4 ns, clk_reg 10.03 ns) lie
beyond that period. There the sum is 6 clk_reg and 8 clk_div4 cycles, 188 ns
against a wait of 160 ns. A reg_rst_n in mid-access at that rate is outside
what this sum covers, so the reset cases that the testbench runs at 4 ns do not
prove the wait.
