# The banks are clocked ahead of their input flops on placement estimates, and their read data
# can take no hold buffer, so the read paths' hold is checked here on the extracted layout at
# both corners, against twice the repair margin (read_hold_limit).
set read_hold 1e9
set read_pin ""
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_128x64"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![string match rd_out* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {$load eq $iterm} {
        continue
      }
      set pin [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]
      set slack [get_property $pin slack_min]
      if {$slack eq "" || $slack > 1e6} {
        fail "read path into [get_full_name $pin] is not timed for hold"
      }
      if {$slack < $read_hold} {
        set read_hold $slack
        set read_pin [get_full_name $pin]
      }
    }
  }
}
if {$read_hold < $read_hold_limit} {
  fail [format "read data hold %.1f ps at %s, under %.1f ps" $read_hold $read_pin $read_hold_limit]
}
note_stage 5_eco [format "read hold %.1f ps" $read_hold]
