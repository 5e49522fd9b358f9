# Trial database with one pad cell of another master
#
# Writes a copy of a final database in which one pad instance takes another
# master with the same pins, so that sign-off's electrical check can read
# the load that the pad would see. The copy is a trial: its layout is not
# streamed, and LVS and DRC are not run on it.
#
#   SWAP_DB=build/flow/12_final.odb SWAP_INST=u_pad_jtag_tdo \
#   SWAP_MASTER=sg13g2_IOPadTriOut30mA SWAP_OUT=<folder> \
#   openroad -no_init -exit scripts/swap_pad_master.tcl
#
# The folder then needs 1_synth.v beside 12_final.odb for
# `signoff run signoff/sshub.toml -D build=<folder> --only electrical`.

foreach name {SWAP_DB SWAP_INST SWAP_MASTER SWAP_OUT} {
  if {![info exists ::env($name)]} {
    puts stderr "swap_pad_master: $name is not set"
    exit 1
  }
}
read_db $::env(SWAP_DB)
set db [ord::get_db]
set block [ord::get_db_block]
set inst [$block findInst $::env(SWAP_INST)]
if {$inst eq "NULL"} {
  puts stderr "swap_pad_master: no instance $::env(SWAP_INST)"
  exit 1
}
set master [$db findMaster $::env(SWAP_MASTER)]
if {$master eq "NULL"} {
  puts stderr "swap_pad_master: no master $::env(SWAP_MASTER)"
  exit 1
}
set was [[$inst getMaster] getName]
# swapMaster refuses a master whose pins differ
if {![$inst swapMaster $master]} {
  puts stderr "swap_pad_master: $::env(SWAP_MASTER) does not have the pins of $was"
  exit 1
}
file mkdir $::env(SWAP_OUT)
write_db $::env(SWAP_OUT)/12_final.odb
puts "swap_pad_master: $::env(SWAP_INST) $was -> $::env(SWAP_MASTER), written to $::env(SWAP_OUT)/12_final.odb"
