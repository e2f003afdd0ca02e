Design review
=============

The plan was reviewed against the requirements before any design work, with
each finding shown by a failing case, and the architecture was reviewed again
after it changed (rows SR-1 to SR-6). Rows IR-1 and IR-2 were found during implementation, row IR-3 by a testbench step written for the reset outcomes of :doc:`interface`, rows MC-1 to MC-10 by the Murphi message model (``runs/models.rst``), row MC-11 by a testbench step written for the ordering map of :doc:`interface`, and rows RR-1 to RR-5 by a review of the MC-8 change against the specification, before its layout. Rows ER-1 to ER-3 come from a review of functional ECO 1, which closes the register slave before the logic behind it takes a reset, against the specification, before its layout. Every fix below is part of
:doc:`specification` and :doc:`interface`. Testbench runs are named by their
``+test`` argument, and directed cases of the ``cases`` run by their name.
A cover marked pending is named but not yet run.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Copy-back data carries the DBID from CompDBIDResp, so a key taken from
       the WriteBackFull request matched neither beat and the entry timed out.
     - serious
     - The key is the TxnID and SrcID that the data flits carry, presented by
       the slice when it knows them.
     - message model (``formal/dpc_messages.m``), ``cases``
   * - DR-2
     - A snoop answered without data held its entry until the timeout, so at
       0.1 such snoops a cycle about half the entries were held.
     - serious
     - A snoop entry with no half present expires after one tick, counts as
       SNOOP_NO_DATA and can be reclaimed.
     - ``retry``, case ``snoop_without_data_lives_one_tick_period``
   * - DR-3
     - The request's beat 0 and the forwarding snoop's beat 1 went to two
       entries, and neither completed.
     - serious
     - A request for a line that an incomplete entry holds becomes that
       entry's second key.
     - ``merge``
   * - DR-4
     - A one-beat WriteUniquePtl never completed, and a later clean copy-back
       was compared with the old signature and flagged.
     - serious
     - Expected halves come from opcode and Size, and a partial write marks
       the signature unknown.
     - ``partial``
   * - DR-5
     - A dirty copy-back lost to a full tracker left the old signature, and a
       clean copy-back of the new data was flagged.
     - serious
     - Every lost transaction sends its line to the lost-update queue, which
       invalidates it in its bank.
     - ``loss``
   * - DR-6
     - A retried request's entry caught the beats of another line that reused
       its key, and they were compared at the wrong index.
     - serious
     - A key hit replaces the entry and counts RETRIED, so live keys are
       unique.
     - ``retry``, case ``retry_key_reused_on_another_line``
   * - DR-7
     - A refill from memory without the stored line's poison replaced it
       unchecked.
     - serious
     - A fill that hits the stored tag runs the poison check before it
       stores.
     - ``fault``, ``poison``
   * - DR-8
     - With one entry free, REQ and SNP both took it in the same cycle.
     - serious
     - SNP takes the highest free entry other than REQ's pick.
     - ``loss``, case
       ``tracker_full_req_and_snp_on_last_free_entry``
   * - DR-9
     - T2 with a priority between matching entries needed about 720 ps of the
       688 ps left at SS.
     - serious
     - Keys are unique, so no priority is needed (about 520 ps).
     - flow, setup of T2 at SS after placement
   * - DR-10
     - Side by side and unturned, each bank's second SRAM had its pin edge
       against the back of its neighbour, out of reach.
     - serious
     - Each bank is a mirrored pair facing one channel.
     - ``scripts/check_floorplan.tcl``, flow detailed routing with no
       unrouted net
   * - DR-11
     - A 31 um tracker band held 98% of its cells while the tap strip was near
       10%.
     - serious
     - Regions sized from the data flow, and resized from measured areas at
       the first placement.
     - closed by measurement: ``runs/place_twenty.rst`` measures every region
       at 57% to 61%. Each bank channel holds 7% to 47% of its bank's
       registers (run 27, ``runs/banks.rst``). Guides to the channels cost
       240 ps or overflowed global routing, and the spread costs 237 M6
       tracks over the array, so the registers are left to the placer, as
       the specification's floorplan section states
   * - DR-12
     - A ``cfg_clk`` request seen on two ``core_clk`` edges popped two log
       records, or cleared a flag that an event had just set.
     - serious
     - Each request acts in exactly one ``core_clk`` cycle, the log pops on
       the R handshake, and a set wins over a clear.
     - ``regs``, ``reset``
   * - DR-13
     - A 4 KB stride kept the old bank function constant for 64 lines and
       filled one bank queue.
     - minor
     - The bank is ``h[3:0] ^ h[7:4] ^ h[11:8]``.
     - ``workload``
   * - DR-14
     - At 1.5 lines a cycle a 32-bit line counter saturated in 2 s.
     - minor
     - Traffic counters wrap, fault and unchecked counters saturate.
     - ``regs``, case
       ``counters_clear_load_wrap_and_saturate``
   * - DR-15
     - With ``scan_en`` held at 1 no edge passed the clock gates in the
       timer, so about 13,000 gated flops got no shift hold repair.
     - minor
     - The flow's constraints hold ``scan_mode`` only, and the sign-off
       constraints of each mode hold both.
     - sign-off, shift-mode hold at FF
   * - DR-16
     - A chain stitched by location could end on a reset synchronizer's first
       stage.
     - minor
     - The stitching finds first stages by query and keeps them off chain
       ends.
     - sign-off crossings after layout
   * - DR-17
     - The issue logic reserved the cycle after B1 for a write that comes in
       the cycle after B2, so the write met the next read.
     - minor
     - The write is driven in the cycle after B2 and has the port in that
       cycle.
     - bank pipeline model (``formal/dpc_bank_pipeline.m``, run P-1 of
       ``runs/models.rst``), case
       ``bank_write_slot_back_to_back_lines``
   * - DR-18
     - The 66% utilization did not say which netlist it counts, and the scan
       swap adds about 1,600 um2.
     - minor
     - It counts the synthesized cells before the scan swap plus the macros,
       and the floorplan check measures the same.
     - ``scripts/check_floorplan.tcl``
   * - SR-1
     - A snoop responder that keeps a modified line sends it with
       PassDirty = 0, and comparing it as clean raised a false flag.
     - serious
     - Each half's class comes from its tap, DAT opcode and full Resp, and
       cancelled write data frees the entry without a bank operation.
     - ``cases``, case
       ``snoop_passdirty_zero_uc_sd_stored_not_compared``
   * - SR-2
     - A snoop entry lost before its dirty data arrived left the old
       signature, and a later clean copy-back of the new data was flagged.
     - serious
     - Every refused, replaced, reclaimed or expired transaction, snoops
       included, invalidates its line.
     - ``loss``, case
       ``lost_snoop_expired_then_dirty_data_then_clean_copy``
   * - SR-3
     - A fill and a full-line write merged into it shared one pair of half
       slots, and the line completed with one half of each version.
     - serious
     - Each key has its own expected and received halves, the second key
       owns the halves it writes, and a write key's halves are all awaited.
     - ``merge``
   * - SR-4
     - A key attached in the cycle in which its entry completed was freed
       with the entry, and its beats became orphans.
     - serious
     - The entry stays live for the new key alone.
     - ``merge``
   * - SR-5
     - A copy-back whose DBID and requester equalled a live snoop's TxnID and
       snooped node matched the snoop's entry.
     - serious
     - The transaction type is part of the key, and each data tap matches
       only keys of its type.
     - ``cases``, case
       ``copy_back_and_snoop_same_key_told_apart``
   * - SR-6
     - The array turned each SRAM by 90 degrees, which the FinFET kit does
       not allow, so it could not be built.
     - serious
     - SRAMs in R0 and MY only, as mirrored pairs across vertical channels,
       in an array of about 151 x 168 um.
     - ``scripts/check_floorplan.tcl``
   * - IR-1
     - A snoop attached as a second key to a copy-back in flight delivers no
       half before the copy-back completes. Its dirty data then matches no
       entry, the bank keeps the older signature, and a later clean compare
       of the line raises a false mismatch. Found by reasoning over the
       reference model's rules.
     - serious
     - The entry stays live for the snoop key alone when it completes before
       that key delivered a half, as for an attachment in the completion
       cycle.
     - ``merge`` (its IR-1 block), case
       ``snoop_attached_to_copy_back_dirty_data_after_completion_stored``
   * - IR-2
     - An invalidation issued in the cycle after a clean line of the same
       bank was no longer in the queue when the clean line reached B2, so the
       line was compared against a stale signature.
     - serious
     - An invalidation in B1 counts as pending, in the bank and in the
       reference model.
     - cases ``lost_invalidation_in_b1_skips_clean_compare_1_ahead`` and
       ``lost_invalidation_in_b1_skips_clean_compare_2_ahead``
   * - IR-3
     - The register slave learns of ``core_rst_n`` through its synchronizer,
       so it still takes transfers at the first two ``cfg_clk`` edges after
       ``core_rst_n`` falls, when the core side may already be in reset. The
       requirements allow no port to accept a transfer while the logic
       behind it is in reset.
     - minor
     - Closed by functional ECO 1 (``eco/1_slave_closed_in_reset.rtl.patch``).
       Each synchronized reset closes the slave at the first ``cfg_clk``
       edge that sees it, and reaches the logic behind the slave later: the
       core side two ``core_clk`` edges later, the slave's registers one
       ``cfg_clk`` edge later. The released RTL fails that step at
       edge 3 of the first core reset, where the slave takes an AW handshake
       as the core side clears.
     - ``reset`` (slave closed in reset, a step of the ECO's bench patch), and
       ``reset`` (counter write and read in the first edges of a core reset)
   * - MC-1
     - A new snoop reuses the key of a data-less snoop entry in the cycle in
       which ``req_`` attaches to that entry, so the key stands in two
       entries and the snoop's beat matches both.
     - serious
     - The snoop's key hit takes the entry that ``req_`` would attach to or
       reclaim, and ``req_`` goes on without it. Where that entry was the
       reclaim pick of ``req_``, ``req_`` is refused rather than moved to the
       next snoop entry, which keeps the snoop's key compare off the key loads.
     - Murphi message model, which follows the decision from commit ed38fe2
       (runs ``messages_snoops_first`` and ``messages_reclaim_next`` of
       ``make model`` at commit 4503323), reference model checks
       (``CollisionTest`` in ``model/test_model.py``), cases
       ``snoop_key_hit_wins_entry_that_request_would_join`` and
       ``snoop_key_hit_wins_entry_that_request_would_reclaim``
   * - MC-2
     - An entry kept for a silent snoop key is hit by a reused key in the
       same cycle.
     - minor
     - A snoop reusing the kept key takes the entry with nothing counted, and
       a ``req_`` key hit on the first key is passed over. The tracker tells
       the second case from the key contract, without waiting for T2.
     - Murphi message model, reference model checks (``CollisionTest``),
       case ``snoop_key_reused_on_entry_kept_for_silent_snoop``
   * - MC-3
     - A key hit or reclaim replaces an entry in the cycle in which a beat is
       written into it.
     - serious
     - R1 takes the entry, the beat is dropped without an orphan count and
       the line becomes a lost update. The RTL already did this. The reference
       model now judges a reclaim on the halves present at the start of the
       cycle.
     - Murphi message model, reference model checks (``CollisionTest``),
       case ``replace_drops_beat_written_in_same_cycle``
   * - MC-4
     - A request that cannot join the live entry of its line takes a second
       entry, and the older fill data can be stored after the newer write.
     - serious
     - Both entries are marked split and retire their halves as partial
       writes, so the line is stored unknown. A snoop is not marked against a
       snoop entry.
     - Murphi message model, reference model checks (``CollisionTest``),
       case ``line_in_two_entries_stored_unknown``, ``merge`` (its split
       lines)
   * - MC-5
     - A fill or snoop key attached to an entry that already holds a half can
       complete the line with an older half.
     - serious
     - A fill or snoop key that attaches after a half has arrived marks the
       entry split, so the line is stored unknown. A write key does so only
       behind a snoop first key (MC-10).
     - Murphi message model, reference model checks (``CollisionTest``),
       case ``snoop_attached_after_fill_half_stored_unknown``
   * - MC-6
     - A fill merged under a partial write that came first leaves memory data
       stored as valid.
     - serious
     - An ordering rule for the slice in :doc:`integration`: the merge fill's
       key comes first.
     - Murphi message model (``formal/dpc_messages.m``), integration rule, no testbench case
   * - MC-7
     - A write merged into a fill that got RetryAck can leave stale data
       stored.
     - serious
     - An ordering rule for the slice in :doc:`integration`: no such merge,
       and a timeout longer than the retry time.
     - Murphi message model (``formal/dpc_messages.m``), integration rule, no testbench case
   * - MC-8
     - A clean snoop compare of a line reaches the bank while newer dirty
       data of that line waits in another entry for a copy-back write that
       received RetryAck, and is compared with older stored data: a false
       flag. The RTL before the fix flags it (MISMATCH 1, ``flt_data_err``).
     - serious
     - A second key never holds back its line. The completed line retires at
       once, and the entry stays for the snoop or write second key alone,
       awaiting only the halves that key still owes.
     - case ``retire_early_clean_snoop_behind_retried_copy_back`` and the
       other ``retire_early_*`` cases, ``merge`` (copy-back on a snoop
       entry), Murphi run ``messages_four`` (``runs/models.rst``),
       ``runs/retire_early.rst``
   * - MC-9
     - A key hit on the first key, in the cycle in which the entry completes
       and stays for a write second key, was read as a hit on a completing
       entry that takes it and counts nothing. The write's key was lost
       without a lost update, and its later half matched no entry.
     - serious
     - The hit replaces the entry. The line still retires, the kept key is
       dropped, RETRIED increments and the line becomes a lost update that
       reaches the bank after the line. A ``req_`` hit on a first key whose
       own last beat completed the entry is ignored.
     - the cases of RR-2, Murphi run ``messages_first_key_hit``
       (``runs/models.rst``)
   * - MC-10
     - A clean copy-back attached to a snoop entry that held the snoop's
       forwarded half, older than the line that a newer snoop had already
       stored from its own entry. The write key did not mark the entry, so
       the line retired with the older half stored as known, and the
       copy-back's clean half 1 was compared against it. The RTL before the
       fix flags it (MISMATCH 2, ``flt_data_err``).
     - serious
     - A write key that attaches after a half to an entry whose first key is
       a snoop marks the entry split, so the line is stored unknown. Behind a
       fill or write first key a write key still leaves the line known.
     - cases ``retire_early_copy_back_after_stale_snoop_half_stored_unknown``,
       ``retire_early_copy_back_after_fill_half_stored_known``,
       ``retire_early_copy_back_after_write_half_stored_known`` and
       ``owner_snoop_entry_with_write_attached``, reference model checks
       (``CollisionTest``), Murphi run ``messages_write_after_snoop_data``
       (``runs/models.rst``), ``runs/split_write.rst``
   * - MC-11
     - When ``req_`` took the only free entry and ``snp_`` had to reclaim a
       snoop entry in the same cycle, the tracker decided the reclaim and
       counted SNOOP_NO_DATA for the reclaimed snoop, but loaded no entry
       with the new snoop's key. The snoop was never placed, its beats came
       back ORPHAN and the reclaimed line was not invalidated.
     - serious
     - The entries that ``snp_`` may reclaim are loaded whenever no entry is
       free or ``req_`` may take the only free one, and their expiry waits
       in that cycle too.
     - ``loss`` (REQ takes the last free entry and SNP reclaims), which
       failed on the RTL before the fix
   * - RR-1
     - With the fix, a ``req_`` key hit on the first key was passed over
       whenever a second write key still owed halves, even when the first
       key's beat did not complete the entry, so two entries of different
       lines completed on one retire port and merged into one corrupt line.
     - serious
     - The hit is passed over only when the present halves, the first key's
       own and the second key's beat together cover the entry.
     - case ``retire_early_one_half_write_key_reused_before_line_completes``
   * - RR-2
     - With the fix, a hit on the first key in the completion cycle replaced
       an entry that was to be kept for its second key, and the line's retire
       suppressed the lost update, so the second key's data was never stored
       nor the line invalidated: a false flag later.
     - serious
     - The entry registers the dropped key, RETRIED increments, and the line
       goes to the lost-update queue after it retires. A hit on the kept key
       itself renews the entry with nothing counted.
     - cases ``retire_early_snoop_key_reused_as_line_completes_for_full_write``,
       ``retire_early_write_key_reused_as_line_completes_over_poison``,
       ``retire_early_write_key_retried_as_line_completes``
   * - RR-3
     - A snoop attached to a fill whose halves interleaved with the fill's
       lost its second half when the fill completed the entry, so a later
       clean copy of the snoop's data flagged. Found before the fix too.
     - serious
     - Covered by the fix: a snoop second key with a half still to come
       keeps the entry.
     - case ``retire_early_snoop_half_1_after_fill_completes_stored_alone``,
       ``merge`` (fill half 0, snoop half 0, fill half 1, snoop half 1)
   * - RR-4
     - A copy-back cancelled by a racing snoop of the same node
       (CopyBackWrData with Resp I) that arrives before the snoop's data
       outranks it in their shared entry, so the snoop's half never reaches
       the bank and a later clean copy flags. Found before the fix too.
     - serious
     - An ordering rule for the slice in :doc:`integration`: present such a
       copy-back's key only after the snoop's last data beat.
     - cases ``retire_early_cancelled_copy_back_key_after_snoop_data`` (no
       flag) and
       ``retire_early_cancelled_copy_back_key_before_snoop_data_breaks_integration_rule``
       (flags, as the rule predicts)
   * - RR-5
     - A one-half first write (WriteUniquePtl) with a second write that never
       sends data waits for the other half until it expires, so its line is
       never compared. Split marks keep this from a false flag.
     - minor
     - Open. The cost is one lost check and a TIMEOUT count per such pair.
     - none
   * - ER-1
     - Count the ``core_clk`` edges from the first that samples
       ``core_rst_n`` high as edge 1. The second hold flop passes the
       release at edge 4, so the core side still takes the reset at edge 4
       and acts normally from edge 5, and the slave's enable first samples
       it high at the first ``cfg_clk`` edge at or after edge 5 (edge 5 or
       6 by phase, seen in simulation of the patched RTL). The release
       counts planned for the specification, edge 4 for both, are one edge
       early, so a check written from them fails on the RTL.
     - serious
     - Fixed in :doc:`specification` and :doc:`interface`, which state
       edge 5 for both. The RTL needs no change for this, because the slave
       never reopens before the core side acts.
     - ``reset`` (slave closed in reset: reopening edge and first access
       after a core reset)
   * - ER-2
     - After a cfg reset the slave's enable waits for the held cfg reset, so
       it rises at the fourth ``cfg_clk`` edge after ``cfg_rst_n`` rises and
       the first handshake falls on the fifth, 9 ``core_clk`` cycles after
       the reset ends. The interface allows 4 ``cfg_clk`` cycles, and the
       first access after every cfg reset, alone or with a core reset, fails
       the reset step on the patched RTL (19 checks).
     - serious
     - Fixed in the ECO's RTL patch: the enable takes the cfg term from
       ``cfg_rst_sync_n`` alone. The slave still closes at edge 3, and it
       reopens at edge 3 of the release, so the first handshake falls on
       edge 4, the first edge at which its registers act.
     - ``reset`` (first access after each reset, and slave closed in reset for a cfg reset
       alone and with a core reset)
   * - ER-3
     - When the ``cfg_clk`` edges fall on the odd edges of a core reset, a
       counter read whose AR handshake is at edge 3 samples its data at
       edge 5, the edge at which the counters clear, so it returns their
       value from before the reset, after the reset has ended. A read taken at edge 4 returns
       the reset value. The interface's row for a register handshake at
       edge 3 or 4 expects the reset value for both, and the reset step
       fails (SNOOP_NO_DATA read 0xE02, expected 0).
     - serious
     - Fixed in :doc:`interface`, which gives both outcomes by the edge at
       which the slave closes. The ECO's bench patch changes the reset step
       to expect either value, answered after the reset.
     - ``reset`` (counter write and read in the first edges of a core
       reset)
