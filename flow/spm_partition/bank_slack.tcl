# worst setup slack of each bank at its core-accept register and at its SRAM's inputs
# Change a of B0 puts a gate in front of the core-accept register, which needs 40 ps of it.
proc report_bank_slack {file} {
    set channel [open $file w]
    foreach bank [lsort -dictionary [lmap inst [get_cells -hierarchical *u_bank.core_ok_q*] {
        regsub {\.u_bank\.core_ok_q.*} [get_full_name $inst] {}
    }]] {
        set accept [get_pins -quiet "$bank.u_bank.core_ok_q*/D"]
        set sram [get_pins -quiet "$bank.u_bank.u_sram.u_macro/*_in*"]
        set line $bank
        foreach {label pins} [list accept $accept sram $sram] {
            set worst inf
            foreach pin $pins {
                set slack [get_property $pin slack_max]
                if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
                    set worst $slack
                }
            }
            append line [format " %s %.1f" $label $worst]
        }
        puts $channel $line
    }
    close $channel
}
