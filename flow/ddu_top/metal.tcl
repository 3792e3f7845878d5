set metal_layers {M2 M7}
set metal_clock_layers {M4 M7}

proc qn {name} { net_at $name QN }
proc d {name} { net_at $name D }

# Saturating counters 0x40 to 0x43 on spare cells. Each counter gets two flops: bit 31 of
# the cycle before, kept only where that cycle neither cleared nor reset the counter, and
# the saturation flag. A fall of bit 31 without a clear is thus seen a cycle later from
# registers alone, and the addressed counter's flag is ORed into every bit of the response
# that the decode state loads. An existing register output that the patch reads more than
# once takes one inverter beside it, and the patch reads the inverter.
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

    # reset, write, state and address, taken off their registers
    lappend gates [list running $inv [list A [qn {core_reset_n$_DFF_P_}]] Y metal_running]
    lappend gates [list write $inv [list A [qn {u_regs.access_write$_DFFE_PP_}]] Y metal_write]
    foreach bit {0 1 2} {
        set state_n($bit) [qn "u_regs.state\[$bit\]\$_SDFFE_PP0P_"]
    }
    for {set bit 0} {$bit < 8} {incr bit} {
        set address_n($bit) [qn "u_regs.access_address\[$bit\]\$_DFFE_PP_"]
    }
    foreach bit {0 1 6 7} {
        lappend gates [list address$bit $inv [list A $address_n($bit)] Y metal_address$bit]
        lappend gates [list address_copy$bit $inv [list A metal_address$bit] Y metal_address_n$bit]
        set address_n($bit) metal_address_n$bit
    }

    # decode state, a write to a counter address
    lappend gates [list low_state $nand [list A $state_n(2) B $state_n(1)] Y metal_low_state_n]
    lappend gates [list decode $nor [list A metal_low_state_n B $state_n(0)] Y metal_decode]
    lappend gates [list page75 $and [list A $address_n(7) B $address_n(5)] Y metal_page75]
    lappend gates [list page43 $and [list A $address_n(4) B $address_n(3)] Y metal_page43]
    lappend gates [list page62 $and [list A metal_address6 B $address_n(2)] Y metal_page62]
    lappend gates [list page7543 $and [list A metal_page75 B metal_page43] Y metal_page7543]
    lappend gates [list counters $and [list A metal_page7543 B metal_page62] Y metal_counters]
    lappend gates [list decode_counters $and [list A metal_decode B metal_counters] Y metal_decode_counters]
    lappend gates [list counter_write $nand [list A metal_decode_counters B metal_write] Y metal_counter_write_n]

    # two flops a counter
    for {set counter 0} {$counter < 4} {incr counter} {
        set bit1 [expr {$counter & 2 ? "metal_address1" : $address_n(1)}]
        set bit0 [expr {$counter & 1 ? "metal_address0" : $address_n(0)}]
        set top_n [qn "u_regs.counters\[[expr {32 * $counter + 31}]\]\$_SDFF_PP0_"]
        lappend gates [list top$counter $inv [list A $top_n] Y metal_top$counter]
        lappend gates [list other$counter $nand [list A $bit1 B $bit0] Y metal_other$counter]
        lappend gates [list kill$counter $oai \
            [list A1 metal_counter_write_n A2 metal_other$counter B metal_running] Y metal_kill$counter]
        lappend gates [list top_copy$counter $inv [list A metal_top$counter] Y metal_top_n$counter]
        lappend gates [list stays_high$counter $nor [list A metal_top_n$counter B metal_kill$counter] \
            Y metal_stays_high$counter]
        lappend gates [list was_high$counter $flop [list D metal_stays_high$counter] QN metal_was_low$counter]
        lappend gates [list fell$counter $or [list A metal_was_low$counter B metal_top$counter] Y metal_fell_n$counter]
        lappend gates [list next$counter $aoi \
            [list A1 metal_saturated_n$counter A2 metal_fell_n$counter B metal_kill$counter] Y metal_next$counter]
        lappend gates [list flag$counter $flop [list D metal_next$counter] QN metal_saturated_n$counter]
        lappend gates [list shown$counter $nand [list A metal_saturated_n$counter B metal_fell_n$counter] \
            Y metal_shown$counter]
    }

    # the addressed counter's flag through two levels of select, the last one made twice
    lappend gates [list shown01 $mux [list A1 metal_shown0 A2 $address_n(0) B1 metal_shown1 B2 metal_address0] \
        Y metal_shown01]
    lappend gates [list shown23 $mux [list A1 metal_shown2 A2 $address_n(0) B1 metal_shown3 B2 metal_address0] \
        Y metal_shown23]
    for {set copy 0} {$copy < 2} {incr copy} {
        lappend gates [list shown_copy$copy $mux [list A1 metal_shown01 A2 $address_n(1) B1 metal_shown23 \
            B2 metal_address1] Y metal_shown_all$copy]
    }

    # forced ones in the decode state for every address past the salts, eight copies
    lappend gates [list past_salts $nand [list A $address_n(7) B $address_n(6)] Y metal_past_salts]
    lappend gates [list load $and [list A metal_decode B metal_past_salts] Y metal_load]
    for {set copy 0} {$copy < 8} {incr copy} {
        lappend gates [list force$copy $and [list A metal_load B metal_shown_all[expr {$copy / 4}]] Y metal_force$copy]
    }
    for {set bit 0} {$bit < 32} {incr bit} {
        set register "u_regs.response_data\[$bit\]\$_DFFE_PP_"
        lappend gates [list ones$bit $or [list A [d $register] B metal_force[expr {$bit / 4}]] Y metal_response$bit]
    }
    return $gates
}

# the copies of the last select and of the force each serve the loads nearest them
proc patch_splits {} {
    list metal_force 8 metal_shown_all 2
}

# The inverters stay beside the registers that they read, and the path from the flags to
# the forced ones is the one that the period binds.
proc patch_weights {} {
    list running 8 write 8 address? 8 top? 8 metal_shown* 3 metal_force* 4 metal_response* 4 ones* 4 \
        force* 4 shown* 3
}

proc patch_rewires {} {
    set rewires {}
    for {set bit 0} {$bit < 32} {incr bit} {
        lappend rewires "u_regs.response_data\[$bit\]\$_DFFE_PP_" D metal_response$bit
    }
    return $rewires
}

source $::env(DDU_ROOT)/flow/common/metal.tcl
