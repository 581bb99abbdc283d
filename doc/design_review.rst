====================
HHD design review
====================

The plan was reviewed against the requirements before design work started, by working concrete
cases through it and recomputing its budgets. Every fault below was shown with a failing case and
fixed in the plan, and the interface specification states the resulting rules. No requirement was
eased. Cases DR-1 to DR-13 come from the first review, R2-1 to R2-6 from a second review of the
fixed plan, and the LR cases from a review of the lane and memory clock gates added after the RTL
freeze, the AL cases from a review of the admission lanes (the plan's Admission lanes), which
saw only the requirements and the plan, the ECO cases from a review of the plan for spare cells
and the first ECO, and the SP and EC cases from a review of the plan's Spare cells and ECO 1 and of
the interface specification's description of ECO 1, which saw only those and the requirements.
The RR cases come from a review of release 1.5's repairs (same-set forwarding, the reset tree and
the gates at the reset-driven outputs, the initial credits, the epoch's last cycle and
``BIST_FAIL``), which saw only the requirements, the plan and the interface specification. The last column names the bench run (``+test=NAME``) or the check that covers the case. The
checks named in the ECO, SP and EC rows belong to ECO 1 on release 1.4 and run at commit f8a330e.

.. list-table::
   :header-rows: 1
   :widths: 7 37 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Every flop resets synchronously, but unit, row and bank gates take their enables from
       traffic and stay shut in reset. Queue pointers, valid and epoch bits keep their power-up
       values, and ``rpt_valid`` is unknown after reset.
     - high
     - A domain's reset forces every gate of that domain open. Minimum reset lengths are 16 core
       and 4 fabric cycles.
     - four-state reset simulation, ``core_reset``, ``fabric_reset``
   * - DR-2
     - With ``rpt_ready`` low the report buffer and admission queue fill. An epoch marker carried
       in the queue is then lost, so the table never changes epoch, or it stalls the collector and
       every pipe.
     - high
     - The marker reaches the table as a flag beside the queue. Queued estimates of the old epoch
       are discarded and counted.
     - ``backpressure``, ``epoch``
   * - DR-3
     - A sender sends on held credits during BIST. The digest enters banks that BIST owns and
       breaks March C- or the count, and resending the initial credits after BIST overfills the
       buffer.
     - high
     - BIST holds the dispatcher, not the credits. The buffers take digests sent on held credits,
       and no initial credits follow BIST.
     - ``mbist``
   * - DR-4
     - A fabric reset during a commit, or a core reset during a readout, changes crossing data
       while the other side captures it, leaving a mix of old and default bits.
     - medium
     - Crossing data stands in hold registers that change only when request and acknowledge are
       both low (see R2-5 for their reset).
     - ``fabric_reset``, ``core_reset``
   * - DR-5
     - At an epoch change the ways go stale and are swept without events. The report stream then
       shows five keys in a 4-way set, and admits without evicts.
     - medium
     - An epoch event (evict, estimate 0, epoch count in the key) is sent in order at each epoch
       change and after each initialization, with a buffer entry kept for it.
     - ``epoch``, ``table``
   * - DR-6
     - A slot with two requests in one bank (72% of slots have one) leaves the row return without
       the second value or gives it to the next slot. Taking one entry a cycle gives 2.2 digests a
       cycle.
     - high
     - The crossbar records the entries each slot wrote per bank. The row return waits for the last
       and takes up to four from a bank at once.
     - ``full_load``, ``collide``
   * - DR-7
     - A registered ``rpt_ready`` makes the block present a taken event again, or skip one never
       taken.
     - high
     - ``rpt_ready`` drives the output register's load enable and the read pointer directly, within
       a 318 ps budget.
     - ``backpressure``, placed timing at the slow corner
   * - DR-8
     - Two updates read before either writes, and both see two free report entries. The second
       one's events have no room and are lost.
     - high
     - Each update reserves two report entries from its read until its events are written.
     - ``backpressure``, ``table``
   * - DR-9
     - A sweep step in an idle cycle reads a word that a request is about to write, then clears the
       half as stale and loses the request's bytes, about 30 times an epoch at full load.
     - high
     - Sweep steps take part in the bypass compare and forwarding like requests.
     - ``epoch``
   * - DR-10
     - The 14-cycle bound was counted to the admission queue, and the table write came at cycle 15
       to 18.
     - high
     - Floor test per row, table read issued from the collector, way written at cycle 13, latency
       measured at the report stream.
     - ``latency``
   * - DR-11
     - Merge compare, length add and routing into a four-port queue in one crossbar cycle need
       about 930 ps against 678.
     - high
     - Compare at the end of the route before the row register, and add the merged lengths into
       the entry a cycle after its write.
     - placed timing at the slow corner
   * - DR-12
     - After initialization every bank gate is shut, so the first request written into a bank queue
       gets no clock edge, is lost, and hangs the window.
     - high
     - The bank gate also opens while the row register holds a request or marker for the bank.
     - ``one_pipe``, ``idle`` (RTL and netlists)
   * - DR-13
     - The table decision from registered read data through six 23-bit compares, the victim select
       and the 128-bit write select needs about 756 ps with derates.
     - medium
     - Compare on the macro outputs in the read cycle and register the results. When both reads
       of a pair are admissions to one set, the second one's register stage takes the first one's
       written way from the write stage. That way's compares are made against the forwarded key
       and estimate and selected last, so the macro output path gains only that select.
     - ``table``, the table's unit testbench, placed timing at the slow corner
   * - R2-1
     - The last request of an epoch writes counter 0 as the marker passes, and the sweep that starts
       next leaves that half alone because it was bypassed. The half keeps the old tag, looks
       current two epochs later, and its old count returns.
     - high
     - The sweep tests the tag of a bypassed half against the bank's new epoch and clears it when
       stale, whichever operation wrote it.
     - ``epoch``
   * - R2-2
     - In a read, read, write, write pair, set 5's data is on the macro outputs only while it is
       compared. The write of set 5 then puts back the other way from set 9's data, and its evict
       event has lost the victim.
     - high
     - All 512 read bits are registered with the compare results after each read. Write-back data
       and the evicted key and estimate come from that register.
     - ``table``
   * - R2-3
     - With ``rpt_ready`` low and the report buffer full, a BIST start waits for the admission queue
       to drain through the table, which waits for the receiver. BIST never runs, and no credit
       returns on any pipe.
     - high
     - A BIST start discards the admission queue as counted drops and finishes only updates already
       started. The report buffer is left out of the drain condition.
     - ``mbist``
   * - R2-4
     - An epoch event waits in the buffer while epoch 1 admits are written behind it. At epoch 2 its
       count becomes 2, so the receiver sees epoch 2 and then epoch 1's admits. An event in the
       output register could even change while presented.
     - medium
     - No table update starts while an epoch event waits in the buffer, and an event in the output
       register never changes. A later epoch change then uses the kept entry.
     - ``backpressure``, ``epoch``
   * - R2-5
     - ``ahb_hresetn`` falls asynchronously just before the commit request rises. Some hold flops
       clear, the request flop does not, and the core copies partly zeroed seeds, floor or epoch
       length.
     - medium
     - The hold registers have no reset and no reset-forced gate, and load a cycle before the
       request rises, so an escaping request carries complete data.
     - ``fabric_reset``, four-state reset simulation
   * - R2-6
     - With every admission evicting, a pair's four events fill a four-event buffer, and the next
       pair starts at cycle 7 instead of 4. The table falls to two admissions in seven cycles and
       drops the rest as if overloaded.
     - high
     - The report buffer holds eight events plus the entry kept for the epoch event.
     - ``table``, ``full_load``
   * - LR-1
     - A lane gate's enable flop clocked below its row or collector gate keeps its old value while
       that gate is shut. The first digest after an idle spell or a reset release then reaches a
       shut lane gate, and the row register keeps stale bank, counter and length fields, or the key
       buffer an old key.
     - high
     - Every lane enable flop is clocked from the ungated trunk beside its parent gate's enable flop.
       The counts stay behind the row gate. The lane assertions are sampled on the ungated clock
       and require the lane gate and its parent open at every capture.
     - ``lanes``, appended to ``idle`` (each pipe alone after the gates shut, after reset release
       and after BIST)
   * - LR-2
     - The key buffer's payload was listed behind both the dispatcher's and the collector's lane
       gates. Behind the dispatcher's gate, whose enable falls once the ingress empties, the write
       one edge after the hash register is lost for a lone digest.
     - medium
     - The dispatcher's lane gate holds only the dispatch and hash registers, the latter carrying
       the key and row-0 set. The key buffer write is behind the collector's lane gate alone. An
       assertion holds the dispatcher's lane gate open at each load of those registers.
     - ``lanes``, ``latency``
   * - LR-3
     - A memory gate built like the other gates, with its enable registered beside it, opens a
       cycle late. The macro then misses the edge of its own read or write and takes the next
       operation's address.
     - medium
     - A memory gate takes its port's enable directly, with no enable flop, so the edge that
       carries the access passes. Reset does not force these gates open, since the macros hold no
       state that needs a reset edge, and initialization writes through the enable. The memory
       gates were later taken out, because no layout with them closed.
     - ``mbist``, ``collide``, ``full_load``, SRAM enable check in all three workloads
   * - LR-4
     - Gating the memory clocks alone removes at most a third of the bank macros' clock power,
       which leaves the drop above 2.4% on both rails.
     - high
     - A wider grid where the drop builds up was tried with the gates. Neither layout closed, so
       both were taken out and the IR item stays open (the plan's Power grid and IR drop).
     - sign-off power and ir on the final layout
   * - LR-5
     - The plan projected no one-pipe ratio, so the 40% target was not shown to be reachable.
     - medium
     - Measured instead of projected. On the routed layout of commit fbb4508 one pipe takes 40.2%
       of full load and the clock network 48% of its full-load power, so the item stays open by
       0.2 points (run record "One-pipe power").
     - own power check on the final layout, ``one_pipe``, ``full_load`` and ``idle``
   * - LR-6
     - A gate in front of each memory clock pin delays the memory's clock by the gate and its
       buffer, which comes off the table's read-cycle compare path and adds hold at the macro
       inputs.
     - low
     - The memory gates were taken off the net before the tree was built and hung, sized up, where
       the memory clock pins hung. The table's read path still needed heavy repair, which crowded
       its pins, so the gates were taken out.
     - sign-off slack at SS and FF on the final layout
   * - LR-7
     - The read and write clocks of a bank macro now pass through two gates and can reach the
       macro in either order. A read at the same edge as a write to the same word may then return
       old, new or undefined data.
     - low
     - The bypass already supplies a read two operations behind a write of the same word. An
       assertion in the bank checks that such a read always takes the bypass, and stays after the
       gates were taken out. With the older
       bypass removed, the assertion fires in the ``full_load`` run (the ``collide`` run alone
       did not show it).
     - ``full_load``, bank assertion ``read_beside_write_bypassed``
   * - AL-1
     - Candidates on pipes 3 and 0 with the rotation at 3 and the tail at 7. If a pipe took its
       flags from position ``p + r`` instead of ``p - r``, pipes 1 and 2 would write their stale
       lane data to entries 7 and 0 and the two candidates would be lost without a drop. The two
       directions agree at rotations 0 and 2.
     - high
     - Each pipe's rank counts the candidates of the pipes ahead of it, and pipe ``q`` is ahead
       of pipe ``p`` when ``(q - r) mod 4 < (p - r) mod 4``, so no position is mapped back.
     - ``make equiv-admission``; ``make equiv-admission-bad`` reverses the order and misses
   * - AL-2
     - With only pipe 2 a candidate after all four pipes have run, a first or write flag without
       the candidate term lets shut lanes add their stale key, estimate and set to the bypass or
       an entry, with the admission valid.
     - high
     - Both flags include the pipe's candidate flag. An entry takes the OR of its writers, and an
       assertion holds each entry to at most one writer.
     - ``make equiv-admission``, collector assertion
   * - AL-3
     - The queue is empty, candidates stand on pipes 1 and 2 with the rotation at 2, and the table
       takes the bypass in the same cycle. A wrong index would admit pipe 2 twice or leave entry 5
       holding old data.
     - high
     - Indexes and write flags are the earlier ones, per pipe. The bypassed candidate is still
       written at the tail and popped in the same cycle.
     - ``make equiv-admission``, ``latency``
   * - AL-4, AL-5
     - A full queue with four candidates, or one free entry with two. A write flag that missed
       the limit would overwrite a live entry with one writer, which the one-writer assertion does
       not see.
     - medium
     - The limit and the drop count come from the same ranks as before.
     - ``make equiv-admission`` (every queue state, register by register), ``backpressure``
   * - AL-7, AL-8
     - An epoch change while entries wait, and a BIST drain, were not described next to the
       change.
     - low
     - The marker passes beside the queue as a pending flag and the discard counts are unchanged,
       so the change does not touch them.
     - ``make equiv-admission``, ``epoch``, ``mbist``
   * - AL-9
     - The one-writer assertion could fire in the four-state reset simulation before the reset
       is known.
     - low
     - The assertion sits in the branch taken only while ``rst`` is low, which an unknown reset
       does not take.
     - ``make check-reset``
   * - AL-11
     - With one pipe the bypass follows the first candidate in every slot although the table
       reads it only while the queue is empty, which it rarely is with one pipe at full rate.
     - medium
     - The first flag includes the queue's empty flag, so the bypass shows zeros while the queue
       holds entries.
     - own power check on the final layout, ``make equiv-admission``
   * - AL-12
     - The plan gave no expected saving, so the change was not shown to clear 40% by more than
       the 0.6-point spread between layouts of one netlist.
     - medium
     - Measured on the final layouts instead: 37.2% on the first layout with the lanes and 37.9%
       on release 1.3's, 2.1 points inside the limit.
     - own power check on the final layout, ``one_pipe``, ``full_load`` and ``idle``
   * - AL-13
     - The bypass address to the table memory now waits for the first flag, which is deeper than
       the registered rotation select that chose the data before.
     - low
     - The pipes ahead of each pipe come from the rotation register alone, so the first flag is
       two gates behind the candidate flags. Synthesized alone, the collector's worst path is
       66 ps shorter than before. The first layouts still missed setup from the queue head and
       the slot buffer to the table's take, so the collector now compares every entry's and
       lane's set with the table's read-stage set and gives the table one selected bit.
     - flow and sign-off slack at SS on the final layout
   * - ECO-1
     - A saturation term ORed into the 32 inputs of a counter's flops ignores their synchronous
       reset, which lies in the same input logic. With the counter at all ones, a drop and a reset
       in one cycle load 0 in the RTL and all ones in the patched netlist.
     - high
     - A patch at a flop's input keeps that flop's synchronous reset. In ECO 1 bit 1 of the read
       data is set only out of reset, and bit 0 is cleared by an AND.
     - ``make eco1-equiv`` (every register of the ECO layout against the patched RTL),
       four-state reset on the patched RTL and its synthesis (``make eco1-checks``)
   * - ECO-2
     - A saturating drop counter needs 2\ :sup:`32` drops, which no bench run reaches, so a
       mutant in the new logic survives.
     - high
     - ECO 1 changes ``ID`` and the register hole, which the ``ahb`` run reads and writes.
     - ``ahb`` of the patched bench on the patched RTL and the ECO netlist, mutants of
       ``hhd_eco1``
   * - ECO-3
     - A second configuration whose design description names the unpatched RTL judges the old
       function in ``rtl``, ``bench``, ``coverage`` and ``mutants``.
     - medium
     - ``hhd_eco1`` names ``eco/eco1.json``, the description of the patched RTL and bench.
     - sign-off of ``hhd_eco1``
   * - ECO-4
     - A router run on the whole database moves neighbouring wires and clock trunks, may take the
       hold margin at FF, and reports the repair's cells as removed if it starts before the
       repair.
     - medium
     - The stage starts from release 1.4's final layout, holds every other net as fixed metal and
       routes only the nets whose connections change.
     - ``frozen`` of ``hhd_eco1`` (28 nets rerouted, the patch's 28), hold at FF on the ECO layout
   * - ECO-5
     - 14 kinds of spare cell cannot fit a cluster of 12.
     - low
     - Clusters of 16 cells, two of them a second inverter and a second AND2.
     - floorplan check, spare cluster items
   * - SP-1
     - ECO 1 as first mapped drew 5 NAND2 and 4 NOR2, one of each per cluster, so it used five
       clusters, only three of which serve ``regs``, and left the ``regs`` clusters without
       either kind for a later patch.
     - low
     - The patch uses the inverting AND-OR cells as NAND2 and NOR2 (an OAI21 with A2 tied low, an
       AOI22 with its inputs joined in pairs) and takes two clusters. The cluster mix stays, since
       it is part of the base layers.
     - ``make eco1-layout`` (spares taken and distances), ``frozen`` of ``hhd_eco1``
   * - SP-2
     - A patch that needs one bit of state cannot be made, because no cluster holds a flop. A
       flop with its clock pin on the tie net would not stop the clock tree builder.
     - medium
     - None in release 1.4, whose plan leaves spare flops out. Such a flop would also have to be
       kept out of the scan stitch, the chain balance and the scan and gating checks.
     - not covered, listed as open
   * - SP-3
     - A one-bit change of a row crossbar's same-counter compare needs about six XNOR2 and six
       AND2 across lanes that span 180 um, served by two clusters, while the core closes with
       +6 ps at SS. The detour alone would miss setup.
     - medium
     - None in release 1.4. The plan states that the spares serve fabric-clock logic and core
       logic with slack to spare, and that a change on the core's critical paths needs a new
       base layout.
     - not covered, listed as open
   * - SP-4
     - The floorplan check fails any spare with a connection, so it cannot run on the ECO layout,
       and nothing there checks the free spares that a second ECO would use.
     - low
     - The check reads the ECO's record of the spares taken (``--taken``), holds each of them to
       drive its net and the rest to the free-spare rules, and can run its spare rules alone on a
       routed layout (``--spares-only``).
     - ``make eco1-spares`` in CI and in ``make eco1-checks``, ``make eco1-spares-bad``
   * - EC-1
     - With the old access check masking words 13 to 15, synthesis could have dropped an address
       bit from the decode of words 5 to 7, which the proof of the base against the patched RTL
       cannot see, so a hole read would return a counter.
     - high
     - Not a fault of this netlist: the netlist of the ECO layout itself is proved equal to the
       patched RTL, register by register, so a missing address bit would fail the proof.
     - ``make eco1-equiv`` in CI and in ``make signoff``, ``equiv`` and ``rtl`` of ``hhd_eco1``
   * - EC-2
     - A byte read of 0x000 reaches the DECODE phase with the ``ID`` select active, so the patch
       drives 1 into the input of ``hrdata_q[1]`` on an ERROR transfer.
     - medium
     - Not a fault: the read data's clock gate is shut on an ERROR transfer, and the patched
       RTL's synthesis drives the same 1 into that input. The proof of the synthesized against
       the routed netlist compares the flops' inputs with the clock gates as cells.
     - ``make eco1-equiv`` (``synth_route``), the ``ahb`` run's ERROR cases on the ECO netlist
   * - RR-1
     - The forwarded way's select sits after the compares on the table macro outputs, so the
       path that closed with a few picoseconds to spare gains a gate, where the plan said it kept
       its length.
     - medium
     - The plan now states the added select. The design is kept, because the placed and routed
       layout meets setup at SS with it.
     - sign-off slack at SS, the flow's timing report
   * - RR-2
     - The plan writes the way at edge 13 and the interface specification at the edge that ends
       cycle 12, which reads as one cycle apart.
     - low
     - Not a fault: edge 1 ends the port cycle, so edge 13 ends cycle 12. The plan now says so.
     - ``latency``
   * - RR-3
     - A credit pulse launched at the edge before a late fall of ``rst_core_n`` reaches the pin
       before the gate's delay has passed, so a sender that keeps counting can hold 9 credits.
     - medium
     - The specification bounds the gates' delay (408 ps at SS, from the SDC) and requires a
       sender to drop its credits at the fall and ignore the credits while ``rst_core_n`` is low.
     - sign-off slack on the reset bound, ``core_reset``
   * - RR-4
     - The release of the synchronizer's last flop reaches the five gated outputs, and the plan
       gives that path no budget.
     - medium
     - The path is timed as a clocked output path with the outputs' 388 ps, and its flop is held
       to the port-register spread like every other. The plan now states it, and that the release
       changes nothing at the pins.
     - sign-off slack and clocks
   * - RR-5
     - A ``DROP_COUNT`` read that starts while ``CORE_READY`` still reads 1 after ``rst_core_n``
       falls waits for a core in reset, beyond 16 wait states.
     - high
     - Not a fault: the core answers a fetch on its ungated clock in reset. The specification now
       states it.
     - register unit testbench (counter reads at the start of a core reset held for 200 cycles,
       which fail with the core's answer gated by reset)
   * - RR-6
     - After a core reset, epoch 0's seeds and length have no stated source, so its length is
       undefined.
     - medium
     - Not a fault: the memories become ready only after the core's configuration copy, and the
       dispatcher follows the copy until then. The specification now states it.
     - ``core_reset`` (counts after a reset with new seeds, against the model)
   * - RR-7
     - After a BIST run with events waiting, E0 is not defined, so no epoch change can be placed.
     - low
     - The specification now says that those cycles are not given.
     - none: the specification gives no figure there
   * - RR-8
     - The new path from ``ahb_hresetn`` to ``ahb_hreadyout`` and ``ahb_hresp`` has 150 ps, not
       the table's 1,050 ps.
     - medium
     - The plan's port budget table now has the path, and it gets no other logic.
     - sign-off slack at SS, port slack in the hand-off check
   * - RR-9
     - The plan resets every fabric flop, so the status synchronizers would show reset values in
       the first access after a fabric reset.
     - medium
     - Not a fault: the synchronizers have no reset and follow the core. The plan now says so.
     - ``fabric_reset`` (accesses in the first cycle after it), register unit testbench
   * - RR-10
     - ``BIST_PASS`` and ``BIST_DONE`` set at one edge could show a failing run as passing in one
       read.
     - medium
     - Not a fault: the core sets its pass and fail flags more than 128 cycles before its done
       flag. The specification now states it.
     - ``mbist``, register unit testbench (a failing run after a passing one)
   * - RR-11
     - A fabric reset after a failing run could clear ``BIST_FAIL`` while ``STATUS`` still shows
       the result.
     - low
     - Not a fault: ``BIST_FAIL`` follows the core like ``STATUS``. The specification now says so.
     - register unit testbench (a fabric reset after a failing run)
   * - RR-12
     - A ``BIST_START`` taken just after ``rst_core_n`` falls could run before the initial credits,
       which BIST never sends, and leave the pipes without credits.
     - low
     - Not a fault: a start that reaches the core in reset or during its initialization is
       dropped. The specification now says so.
     - register unit testbench (``BIST_START`` at the start of a core reset, counting the initial
       credit starts)
