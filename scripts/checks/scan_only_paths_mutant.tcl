# A bad input for scan_only_paths.tcl: the D pin of one scan flop is moved onto
# the net of the partition's scan_in[0], so that a scan input reaches a
# functional pin. The check must fail on the database written here.
# MUTANT_IN names the partition's database, MUTANT_OUT the copy.

read_db $::env(MUTANT_IN)
set block [ord::get_db_block]
set scan_in [$block findBTerm "scan_in\[0\]"]
if {$scan_in eq "NULL"} {
  puts "scan_only_paths mutant: no scan_in\[0\] in $::env(MUTANT_IN)"
  exit 1
}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set pin [$inst findITerm D]
    $pin disconnect
    $pin connect [$scan_in getNet]
    puts "scan_only_paths mutant: [$inst getName]/D on [[$scan_in getNet] getName]"
    write_db $::env(MUTANT_OUT)
    exit 0
  }
}
puts "scan_only_paths mutant: no scan flop"
exit 1
