set metal_layers {M2 M5}
set metal_clock_layers {M4 M5}

proc qn {name} { net_at $name QN }
proc d {name} { net_at $name D }

# Saturating counters on spare cells. Each counter gets two flops: bit 31 of the cycle
# before, kept only where that cycle neither cleared nor reset the counter, and the
# saturation flag. A fall of bit 31 without a clear is thus seen a cycle later from
# registers alone, so no new logic waits for the adders, and in that cycle the fall reads
# as saturated.
# Every existing register output that the patch reads takes one gate beside it, and the
# patch reads that gate, so the counters' own paths see one small load more. The address
# takes an AND gate used as a buffer, for its drive.
proc patch_gates {} {
    set inv INVx1
    set nand NAND2x1
    set nor NOR2x1
    set and AND2x2
    set or OR2x2
    set aoi AOI21x1
    set oai OAI21x1
    set mux AO22x1
    set flop DFFHQNx1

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
        lappend gates [list top$counter $inv [list A $top_n] Y metal_top$counter]
        lappend gates [list kill$counter $oai [list A1 metal_clear_n[expr {$counter % 2}] \
            A2 metal_select_n$counter B metal_running_buffered[expr {$counter % 2}]] Y metal_kill$counter]
        lappend gates [list top_copy$counter $inv [list A metal_top$counter] Y metal_top_n$counter]
        lappend gates [list stays_high$counter $nor [list A metal_top_n$counter B metal_kill$counter] \
            Y metal_stays_high$counter]
        lappend gates [list was_high$counter $flop [list D metal_stays_high$counter] QN metal_was_low$counter]
        lappend gates [list fell$counter $or [list A metal_was_low$counter B metal_top$counter] Y metal_fell_n$counter]
        lappend gates [list next$counter $aoi \
            [list A1 metal_saturated_n$counter A2 metal_fell_n$counter B metal_kill$counter] Y metal_next$counter]
        lappend gates [list flag$counter $flop [list D metal_next$counter] QN metal_saturated_n$counter]
        lappend gates [list hidden$counter $and [list A metal_saturated_n$counter B metal_fell_n$counter] \
            Y metal_hidden$counter]
    }

    # The addressed counter's flag, inverted, turns the masks off, except in reset. The
    # mask enable goes out through two AND gates and eight more, used as buffers, each
    # copy for the loads nearest it.
    lappend gates [list hidden01 $mux [list A1 metal_hidden0 A2 metal_address_n0 B1 metal_hidden1 \
        B2 metal_address0] Y metal_hidden01]
    lappend gates [list hidden23 $mux [list A1 metal_hidden2 A2 metal_address_n0 B1 metal_hidden3 \
        B2 metal_address0] Y metal_hidden23]
    lappend gates [list hidden03 $mux [list A1 metal_hidden01 A2 metal_address_n1 B1 metal_hidden23 \
        B2 metal_address1] Y metal_hidden03]
    lappend gates [list above00 $or [list A metal_address1 B metal_address0] Y metal_above00]
    lappend gates [list hidden4_only $or [list A metal_hidden4 B metal_above00] Y metal_hidden4_only]
    lappend gates [list hidden_all $mux [list A1 metal_hidden03 A2 metal_address_n2 B1 metal_hidden4_only \
        B2 metal_address2] Y metal_hidden_all]
    lappend gates [list reset_copy $inv [list A metal_running] Y metal_reset]
    lappend gates [list keep $or [list A metal_hidden_all B metal_reset] Y metal_keep]
    for {set copy 0} {$copy < 2} {incr copy} {
        lappend gates [list keep_trunk$copy "$and|$or" [list A metal_keep B metal_keep] Y metal_keep_trunk$copy]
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
    list running 30 clear_copy? 30 address_copy? 30 top? 30 keep 8 metal_top? 6 metal_address* 6 metal_hidden* 8 \
        metal_keep* 6 metal_masked* 4 mask* 4 hidden* 8 fell? 6 metal_fell_n* 6
}

proc patch_rewires {} {
    set rewires {}
    for {set bit 0} {$bit < 32} {incr bit} {
        lappend rewires "stat_rdata_n\[$bit\]\$_SDFF_PP1_" D metal_masked$bit
    }
    return $rewires
}

source $::env(DDU_ROOT)/flow/common/metal.tcl
