# ----------------------------------------------------------------------
# mutant.tcl   grade slice buffer copies with the survivor 13 mutant
# ----------------------------------------------------------------------

yosys -import

set out_dir build/formal/venc_148_survivor13
file mkdir $out_dir

# The grade's slice buffer, and the copy of it that run.sh makes with
# its writes sent to the read bank
foreach {variant source} [list \
    grade      venc_148/rtl/venc_slice_buf.sv \
    read_bank  $out_dir/venc_slice_buf_read_bank.sv] {

  # ====================================================================
  # Read the RTL as the mutant draw does
  # ====================================================================

  design -reset
  read_verilog -sv -lib formal/survivor13/sram_1p_model.sv
  read_verilog -sv -lib formal/survivor13/clock_gate_model.sv
  read_slang --ignore-assertions --top venc_slice_buf \
    rtl/venc_clock_gate.sv \
    rtl/venc_sram_1p.sv \
    $source
  hierarchy -check -top venc_slice_buf
  yosys proc

  # write_verilog has no form for $bwmux, so map it to gates first
  bwmuxmap
  design -save rtl

  # ====================================================================
  # Inverter of write into A_REN of macro 3
  # ====================================================================

  set list_file $out_dir/read_enable_not_$variant.txt
  select -write $list_file c:g_macro?3?.u_sram.u_macro %ci2:+\[A_REN,Y\] t:\$not %i

  set handle [open $list_file]
  set cells [split [string trim [read $handle]] "\n"]
  close $handle
  if {[llength $cells] != 1} {
    error "expected one inverter on A_REN of g_macro\[3\], found [llength $cells]: $cells"
  }
  set cell [lindex [split [lindex $cells 0] /] 1]

  set input_file $out_dir/read_enable_input_$variant.txt
  select -write $input_file [lindex $cells 0] %ci1:+\[A\] w:* %i
  set handle [open $input_file]
  set input [string trim [read $handle]]
  close $handle
  if {$input ne "venc_slice_buf/g_macro\[3\].u_sram.write"} {
    error "inverter $cell is driven by '$input'"
  }
  log "venc_148_survivor13: $variant inverter $cell on $input"

  # ====================================================================
  # Copies
  # ====================================================================

  # const0 forces write low into the inverter, the drawn mutant (A_REN
  # always high). const1 holds A_REN low, which must fail the proof.
  if {$variant eq "grade"} {
    set copies {gold none mutant const0 ren_stuck const1}
  } else {
    set copies {read_bank_gold none read_bank_mutant const0}
  }
  foreach {name mode} $copies {
    design -load rtl
    if {$mode ne "none"} {
      mutate -mode $mode -module venc_slice_buf -cell $cell -port A -portbit 0
    }
    yosys rename venc_slice_buf venc_slice_buf_$name
    write_verilog -noattr $out_dir/venc_slice_buf_$name.v
  }
}
