yosys -import

# KIT CELLS AND THE BANK AS BLACK BOXES
foreach library $::env(B0_REFERENCE_LIBERTY) {
  read_liberty -lib $library
}
set blackboxes {}
foreach library $::env(B0_REFERENCE_LIBERTY) {
  set stream [open "|zcat -f $library"]
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line - cell]} {
      lappend blackboxes --blackboxed-module $cell
    }
  }
  close $stream
}

# ELABORATION
# The front end and its options are those of the top's synthesis, so that register names agree with the
# database. No optimization follows, because every RTL wire must keep its name and its own function.
plugin -i slang
read_slang -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions --top capbuf {*}$blackboxes \
  {*}$::env(B0_REFERENCE_FILES)
setattr -unset init
hierarchy -check -top capbuf
flatten
techmap
opt_expr
opt_clean
stat
write_blif -cname $::env(B0_REFERENCE_BLIF)
