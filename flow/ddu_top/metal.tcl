set metal_layers {M2 M7}
set metal_clock_layers {M4 M7}
# The fix's nets run among fixed wires, at twice each layer's spacing. The top keeps no net
# clear of them: kept off the tracks beside the clock trunk, its response gates' wires went
# round, and two pins broke the slew limit with setup 1.9 ps short (development run m8).
set metal_spacing 2
# An existing driver that a patch gate reads may be as weak as an INVx1 (the response register's
# inverter): a gate more than 40 um from the nearest pin of that net costs far more. At 60 um a
# ring OR gate still sat 90 um from its inverter and four pins broke the slew limit; at 40 um
# none did, with setup unchanged (run s3, one layout: the reach is chosen, not proved).
set metal_existing_reach 40

proc qn {name} { net_at $name QN }
proc d {name} { net_at $name D }

# Saturating counters 0x40 to 0x43 on spare cells. Each counter gets two flops: bit 31 of
# the cycle before, kept only where that cycle neither cleared nor reset the counter, and
# the saturation flag. A fall of bit 31 without a clear is thus seen a cycle later from
# registers alone. The decode state loads one more flop with the addressed counter's
# flag, and that flop is ORed into the response where the ring node reads it, a crossing
# into ring_clk, so the response register's own input is left as it is. An existing
# register output that the patch reads more than once takes one gate beside it (an inverter,
# or for the state an AND gate used as a buffer).
proc patch_gates {} {
    set inv INVx1
    set nand NAND2x1
    set nor NOR2x1
    set and AND2x2
    set or OR2x2
    set aoi AOI21x1
    set oai OAI21x1
    set mux AO22x1
    set xor XOR2x1
    set flop SDFHx1

    set gates {}

    # reset, write, state and address, taken off their registers
    lappend gates [list running $inv [list A [reset_tap]] Y metal_running]
    for {set copy 0} {$copy < 2} {incr copy} {
        lappend gates [list running_copy$copy "$and|$or" [list A metal_running B metal_running] \
            Y metal_running_buffered$copy]
    }
    lappend gates [list write $inv [list A [qn {u_regs.access_write$_DFFE_PP_}]] Y metal_write]
    foreach bit {0 1 2} {
        set register_n [qn "u_regs.state\[$bit\]\$_SDFFE_PP0P_"]
        lappend gates [list state_copy$bit "$and|$or" [list A $register_n B $register_n] Y metal_state_n$bit]
        set state_n($bit) metal_state_n$bit
    }
    for {set bit 0} {$bit < 8} {incr bit} {
        set address_n($bit) [qn "u_regs.access_address\[$bit\]\$_DFFE_PP_"]
    }
    foreach bit {0 1 6 7} {
        lappend gates [list address_copy$bit "$and|$or" [list A $address_n($bit) B $address_n($bit)] \
            Y metal_address_n$bit]
        set address_n($bit) metal_address_n$bit
    }
    foreach bit {0 1 6} {
        lappend gates [list address$bit $inv [list A metal_address_n$bit] Y metal_address$bit]
    }
    foreach bit {0 1} {
        lappend gates [list address_decode$bit $inv [list A metal_address_n$bit] Y metal_address_decode$bit]
    }

    # decode state, a write to a counter address. The state is decoded twice, once for the
    # counters' write south of the registers and once for the forced flag north of them: one
    # NOR2x1 for both had 144 um of wire and 336 ps of slew (development run d9b).
    lappend gates [list low_state $nand [list A $state_n(2) B $state_n(1)] Y metal_low_state_n]
    lappend gates [list decode $nor [list A metal_low_state_n B $state_n(0)] Y metal_decode]
    lappend gates [list decode_flag $nor [list A metal_low_state_n B $state_n(0)] Y metal_decode_flag]
    lappend gates [list page75 $and [list A $address_n(7) B $address_n(5)] Y metal_page75]
    lappend gates [list page43 $and [list A $address_n(4) B $address_n(3)] Y metal_page43]
    lappend gates [list page62 $and [list A metal_address6 B $address_n(2)] Y metal_page62]
    lappend gates [list page7543 $and [list A metal_page75 B metal_page43] Y metal_page7543]
    lappend gates [list counters $and [list A metal_page7543 B metal_page62] Y metal_counters]
    lappend gates [list decode_write $and [list A metal_decode B metal_write] Y metal_decode_write]
    for {set copy 0} {$copy < 4} {incr copy} {
        lappend gates [list counter_write$copy $nand [list A metal_counters B metal_decode_write] \
            Y metal_counter_write_n$copy]
    }

    # two flops a counter
    for {set counter 0} {$counter < 4} {incr counter} {
        set bit1 [expr {$counter & 2 ? "metal_address_decode1" : $address_n(1)}]
        set bit0 [expr {$counter & 1 ? "metal_address_decode0" : $address_n(0)}]
        set top_n [qn "u_regs.counters\[[expr {32 * $counter + 31}]\]\$_SDFF_PP0_"]
        lappend gates [list top$counter $inv [list A $top_n] Y metal_top$counter]
        lappend gates [list other$counter $nand [list A $bit1 B $bit0] Y metal_other$counter]
        lappend gates [list kill$counter $oai \
            [list A1 metal_counter_write_n$counter A2 metal_other$counter \
            B metal_running_buffered[expr {$counter % 2}]] Y metal_kill$counter]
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

    # the addressed counter's flag through two levels of select
    lappend gates [list shown01 $mux [list A1 metal_shown0 A2 $address_n(0) B1 metal_shown1 B2 metal_address0] \
        Y metal_shown01]
    lappend gates [list shown23 $mux [list A1 metal_shown2 A2 $address_n(0) B1 metal_shown3 B2 metal_address0] \
        Y metal_shown23]
    lappend gates [list shown $mux [list A1 metal_shown01 A2 $address_n(1) B1 metal_shown23 B2 metal_address1] \
        Y metal_shown]

    # the forced flag: loaded in the decode state for every address past the salts,
    # cleared in the wait for a partition's counter, held in the other states
    lappend gates [list past_salts $nand [list A $address_n(7) B $address_n(6)] Y metal_past_salts]
    lappend gates [list load $and [list A metal_past_salts B metal_shown] Y metal_load]
    lappend gates [list decode_or_wait $xor [list A $state_n(1) B $state_n(0)] Y metal_one_low_bit]
    lappend gates [list hold $nand [list A $state_n(2) B metal_one_low_bit] Y metal_hold]
    lappend gates [list forced_next $mux [list A1 metal_decode_flag A2 metal_load B1 metal_hold B2 metal_forced_loop] \
        Y metal_forced_next]
    lappend gates [list forced $flop [list D metal_forced_next] QN metal_forced_n]
    lappend gates [list forced_loop $inv [list A metal_forced_n] Y metal_forced_loop]
    lappend gates [list forced_root "$and|$or" [list A metal_forced_loop B metal_forced_loop] Y metal_forced_root]
    for {set copy 0} {$copy < 2} {incr copy} {
        lappend gates [list forced_trunk$copy "$and|$or" [list A metal_forced_root B metal_forced_root] \
            Y metal_forced_trunk$copy]
    }
    for {set copy 0} {$copy < 4} {incr copy} {
        lappend gates [list forced_mid$copy "$and|$or" [list A metal_forced_trunk[expr {$copy / 2}] \
            B metal_forced_trunk[expr {$copy / 2}]] Y metal_forced_mid$copy]
    }
    for {set copy 0} {$copy < 8} {incr copy} {
        lappend gates [list forced_copy$copy "$and|$or" [list A metal_forced_mid[expr {$copy / 2}] \
            B metal_forced_mid[expr {$copy / 2}]] Y metal_forced$copy]
    }

    # ones into the ring node's view of the response
    for {set bit 0} {$bit < 32} {incr bit} {
        lappend gates [list ones$bit $or [list A [response_true $bit] B metal_forced[expr {$bit / 4}]] \
            Y metal_response$bit]
    }
    return $gates
}

# The reset register's own output is slow and lies on the ports' reset paths, where one more
# load cost 41 ps, so the patch reads the reset from the strongest buffer of its tree.
proc reset_tap {} {
    set block [ord::get_db_block]
    set frontier [list [[[$block findInst {core_reset_n$_DFF_P_}] findITerm QN] getNet] 0]
    set best ""
    set best_drive 0
    for {set depth 0} {$depth < 6 && [llength $frontier]} {incr depth} {
        set next {}
        foreach {net inverted} $frontier {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {![regexp {^(INV|BUF)x(\d+)} $master -> kind drive]} continue
                set out [[$inst findITerm Y] getNet]
                set polarity [expr {$kind eq "INV" ? !$inverted : $inverted}]
                lappend next $out $polarity
                if {!$polarity && $kind eq "BUF" && $drive > $best_drive} {
                    set best [$out getName]
                    set best_drive $drive
                }
            }
        }
        set frontier $next
    }
    if {$best eq ""} {
        utl::error FLW 1134 "metal fix: no buffer on the reset of core_reset_n"
    }
    return $best
}

# The response register's true output comes from an inverter on QN, which feeds both the
# register's own hold logic and the ring node. Repair may have put buffers between QN and
# the inverter, so the search goes through buffers. Only the ring node's pins move.
proc response_register {bit} {
    return "u_regs.response_data\[$bit\]\$_DFFE_PP_"
}

proc response_true {bit} {
    set block [ord::get_db_block]
    set flop [$block findInst [response_register $bit]]
    set frontier [list [[$flop findITerm QN] getNet]]
    for {set level 0} {$level < 4 && [llength $frontier]} {incr level} {
        set next {}
        foreach net $frontier {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "A"} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match INV* $master]} {
                    return [[[$inst findITerm Y] getNet] getName]
                }
                if {[string match BUF* $master]} {
                    lappend next [[$inst findITerm Y] getNet]
                }
            }
        }
        set frontier $next
    }
    utl::error FLW 1131 "metal fix: no inverter on the output of [response_register $bit], through up to three buffers"
}

proc ring_pins {bit} {
    set block [ord::get_db_block]
    set flop [$block findInst [response_register $bit]]
    set hold [[[$flop findITerm D] getNet] getITerms]
    set hold_cells {}
    foreach iterm $hold {
        if {[$iterm isOutputSignal]} {
            lappend hold_cells [[$iterm getInst] getName]
        }
    }
    set pins {}
    foreach iterm [[$block findNet [response_true $bit]] getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || [$inst getName] in $hold_cells} continue
        lappend pins [$inst getName] [[$iterm getMTerm] getName]
    }
    if {![llength $pins]} {
        utl::error FLW 1132 "metal fix: no ring node pin on the response bit $bit"
    }
    return $pins
}

# The forced flag goes out through an inverter, a root buffer and a tree of two, four and eight
# buffers, and each copy serves the gates nearest it. The inverter drives the flag's own loop
# and the root alone: driving the two trunk buffers itself, it was left with 107 to 133 um of
# wire on an INVx1 and broke the slew limit (runs r7 and s2).
proc patch_splits {} {
    list metal_running_buffered 2 metal_forced 8 metal_forced_mid 4 metal_forced_trunk 2
}

# The gates that read registers stay beside them. Everything but the inverters on the
# counters' top bits keeps close to the registers block, whose flops are clocked about 70 ps
# later than those by the counters, and the forced flag's input is the path that binds.
proc patch_weights {} {
    list top? 200 metal_top? 1 metal_top_n? 1 running 200 write 200 address? 8 state_copy? 200 page* 200 \
        address_copy? 200 forced_trunk* 4 metal_forced_trunk* 4 forced_mid* 4 metal_forced_mid* 4 \
        metal_forced? 4 metal_response* 3 ones* 3 forced_copy* 4 * 8
}

proc patch_rewires {} {
    set rewires {}
    for {set bit 0} {$bit < 32} {incr bit} {
        foreach {inst pin} [ring_pins $bit] {
            lappend rewires $inst $pin metal_response$bit
        }
    }
    return $rewires
}

source $::env(DDU_ROOT)/flow/common/metal.tcl
