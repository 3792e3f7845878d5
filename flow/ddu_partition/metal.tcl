# The fix may use M2 to M5, but keeps clear of every top wire, via and supply drop over the
# partitions: the top routes in the gaps of the partition's M5 and lands its grid on the M5
# straps, so those shapes come down from the top's timing-ECO layout as blockages.
set metal_layers {M2 M5}
set metal_clock_layers {M4 M5}
set metal_keepout $::env(METAL_KEEPOUT)
# the fix's nets run among fixed wires, at twice each layer's spacing, and off the tracks beside
# the clock trunk and nets of paths with less than 10 ps of setup
set metal_spacing 2
set metal_protect_slack 10
# An existing driver that a patch gate reads may be as weak as an x1 gate (the read data's
# OA331x1): a gate more than 60 um from it costs far more. A mask 117 um from its driver broke
# the slew limit without it.
set metal_existing_reach 60
# Seed 1 laid the address decode, the terms and the mask enable across the partition, 10 gates
# at -54.8 ps of setup; seeds 2 to 5 gave -15.4, -1.8, -1.8 and -2.0 ps, and seed 3 kept the
# most hold (5.0 ps against 3.2 and 3.3), all on the layout with scan flops as spares.
set metal_seed 3

proc qn {name} { net_at $name QN }
proc d {name} { net_at $name D }

# Saturating counters on spare cells. Each counter gets two flops: bit 31 of the cycle
# before, kept only where that cycle neither cleared nor reset the counter, and the
# saturation flag. A fall of bit 31 without a clear is thus seen a cycle later from
# registers alone, so no new logic waits for the adders, and in that cycle the fall reads
# as saturated.
# Every existing register output that the patch reads takes one gate beside it, and the
# patch reads that gate, so the counters' own paths see one small load more. Bit 31 and
# the address take an AND or OR gate used as a buffer, for its drive. The fall is a NAND
# of the buffered bit and the earlier bit, whose inverter sits behind the flop, off the
# path that the period binds.
proc patch_gates {} {
    set inv INVx1
    set nand NAND2x1
    set nor NOR2x1
    set and AND2x2
    set or OR2x2
    set aoi AOI21x1
    set oai OAI21x1
    set mux AO22x1
    set flop SDFHx1

    set gates {}

    # reset, clear and address, taken off their registers
    set reset [qn {rst_n_pin$_DFF_P_}]
    lappend gates [list running $inv [list A $reset] Y metal_running]
    for {set copy 0} {$copy < 2} {incr copy} {
        lappend gates [list running_copy$copy "$and|$or" [list A metal_running B metal_running] \
            Y metal_running_buffered$copy]
    }
    set clear_n [qn {stat_clear_pin$_DFF_P_}]
    for {set copy 0} {$copy < 2} {incr copy} {
        lappend gates [list clear_copy$copy "$and|$or" [list A $clear_n B $clear_n] Y metal_clear_n$copy]
    }
    foreach bit {0 1 2} {
        set address_n [qn "stat_addr_pin\[$bit\]\$_DFF_P_"]
        lappend gates [list address_copy$bit "$and|$or" [list A $address_n B $address_n] Y metal_address_n$bit]
        lappend gates [list address$bit $inv [list A metal_address_n$bit] Y metal_address$bit]
    }

    # address decode of counters 0 to 4
    lappend gates [list high00 $nor [list A metal_address2 B metal_address1] Y metal_high00]
    lappend gates [list high01 $nor [list A metal_address2 B metal_address_n1] Y metal_high01]
    lappend gates [list high10 $nor [list A metal_address_n2 B metal_address1] Y metal_high10]
    foreach {counter high low} {0 high00 0 1 high00 1 2 high01 0 3 high01 1 4 high10 0} {
        set bit0 [expr {$low ? "metal_address0" : "metal_address_n0"}]
        lappend gates [list select$counter $nand [list A metal_$high B $bit0] Y metal_select_n$counter]
    }

    # two flops a counter
    for {set counter 0} {$counter < 5} {incr counter} {
        set top_n [qn "counter\[[expr {32 * $counter + 31}]\]\$_SDFF_PP0_"]
        lappend gates [list top$counter "$and|$or" [list A $top_n B $top_n] Y metal_top_n$counter]
        lappend gates [list kill$counter $oai [list A1 metal_clear_n[expr {$counter % 2}] \
            A2 metal_select_n$counter B metal_running_buffered[expr {$counter % 2}]] Y metal_kill$counter]
        lappend gates [list stays_high$counter $nor [list A metal_top_n$counter B metal_kill$counter] \
            Y metal_stays_high$counter]
        lappend gates [list was_high$counter $flop [list D metal_stays_high$counter] QN metal_was_low$counter]
        lappend gates [list was_high_copy$counter $inv [list A metal_was_low$counter] Y metal_was_high$counter]
        lappend gates [list fell$counter $nand [list A metal_was_high$counter B metal_top_n$counter] \
            Y metal_fell_n$counter]
        lappend gates [list next$counter $aoi \
            [list A1 metal_saturated_n$counter A2 metal_fell_n$counter B metal_kill$counter] Y metal_next$counter]
        lappend gates [list flag$counter $flop [list D metal_next$counter] QN metal_saturated_n$counter]
        lappend gates [list term$counter $aoi \
            [list A1 metal_saturated_n$counter A2 metal_fell_n$counter B metal_select_n$counter] Y metal_term$counter]
    }

    # The addressed counter's flag, inverted, turns the masks off, except in reset. A
    # counter's term is high where it is addressed and saturated or falling; the masks are
    # kept unless a term is high and the block is out of reset. Two OAI gates each make the
    # mask enable from an OR tree of the terms, and eight AND or OR gates, used as buffers,
    # carry it on, each copy for the loads nearest it. Eight levels lie between bit 31 and
    # a mask, none of them a multiplexer.
    lappend gates [list any01 $or [list A metal_term0 B metal_term1] Y metal_any01]
    lappend gates [list any23 $or [list A metal_term2 B metal_term3] Y metal_any23]
    lappend gates [list any03 $or [list A metal_any01 B metal_any23] Y metal_any03]
    for {set copy 0} {$copy < 2} {incr copy} {
        lappend gates [list keep_trunk$copy $oai [list A1 metal_any03 A2 metal_term4 \
            B metal_running_buffered$copy] Y metal_keep_trunk$copy]
    }
    for {set copy 0} {$copy < 8} {incr copy} {
        lappend gates [list keep$copy "$and|$or" [list A metal_keep_trunk[expr {$copy / 4}] \
            B metal_keep_trunk[expr {$copy / 4}]] Y metal_keep$copy]
    }
    for {set bit 0} {$bit < 32} {incr bit} {
        set register "stat_rdata_n\[$bit\]\$_SDFF_PP1_"
        lappend gates [list mask$bit $and [list A [d $register] B metal_keep[expr {$bit / 4}]] Y metal_masked$bit]
    }
    return $gates
}

# the copies of the mask enable each serve the loads nearest them
proc patch_splits {} {
    list metal_running_buffered 2 metal_clear_n 2 metal_keep 8 metal_keep_trunk 2
}

# The inverters stay beside the registers that they read, and the path from the flags to
# the masks is the one that the period binds.
proc patch_weights {} {
    list running 30 clear_copy? 30 address_copy? 30 top? 30 keep_trunk? 8 metal_top_n? 6 metal_address* 6 \
        metal_term* 8 metal_any* 8 metal_keep* 6 metal_masked* 4 mask* 4 term? 8 any?? 8 fell? 6 metal_fell_n* 6
}

proc patch_rewires {} {
    set rewires {}
    for {set bit 0} {$bit < 32} {incr bit} {
        lappend rewires "stat_rdata_n\[$bit\]\$_SDFF_PP1_" D metal_masked$bit
    }
    return $rewires
}

source $::env(DDU_ROOT)/flow/common/metal.tcl
