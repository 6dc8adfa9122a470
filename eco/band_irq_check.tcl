# Band-closed interrupt cells as Verilog

lassign $argv change output
source $change

# Map the kit cells to expressions
# The expressions are the liberty functions of the sg13g2 cells.
set functions {
  xor2_1  {{A B} {%s ^ %s}}
  nand2_1 {{A B} {~(%s & %s)}}
  nor2_1  {{A B} {~(%s | %s)}}
  and2_1  {{A B} {%s & %s}}
  nand3_1 {{A B C} {~(%s & %s & %s)}}
  nor3_1  {{A B C} {~(%s | %s | %s)}}
  inv_2   {{A} {~%s}}
  buf_4   {{A} {%s}}
  a21o_1  {{A1 A2 B1} {(%s & %s) | %s}}
  a22oi_1 {{A1 A2 B1 B2} {~((%s & %s) | (%s & %s))}}
  mux2_1  {{S A1 A0} {%s ? %s : %s}}
}

# Name the wire behind a pin source
# A flip-flop's Q is a free input, because the proof covers one cycle.
set flops {}
foreach {name kind pins} $eco_cells {
  if {$kind eq "sdfrbpq_1"} {
    lappend flops $name
  }
}
if {![info exists eco_inverted]} {
  set eco_inverted {}
}
set inputs {}
proc wire {source} {
  global flops inputs eco_inverted
  lassign $source type name
  switch $type {
    q - d {
      set wire ${type}_$name
    }
    cell {
      if {$name ni $flops} {
        return $name
      }
      set wire q_$name
    }
    default {
      error "unknown source $source"
    }
  }
  if {$wire ni $inputs} {
    lappend inputs $wire
  }
  if {$type eq "q" && $name in $eco_inverted} {
    return "(~$wire)"
  }
  return $wire
}

# Write one assign per gate
set assigns {}
set outputs {}
foreach {name kind pins} $eco_cells {
  if {$kind eq "sdfrbpq_1"} {
    if {[lindex [dict get $pins RESET_B] 0] ne "reset"} {
      error "$name has no register reset"
    }
    lappend outputs next_$name
    lappend assigns "  assign next_$name = [wire [dict get $pins D]];"
    continue
  }
  if {![dict exists $functions $kind]} {
    error "no function for $kind"
  }
  lassign [dict get $functions $kind] order expression
  if {[lsort $order] ne [lsort [dict keys $pins]]} {
    error "$name ($kind) connects [dict keys $pins], the cell has $order"
  }
  set arguments {}
  foreach pin $order {
    lappend arguments [wire [dict get $pins $pin]]
  }
  lappend assigns "  assign $name = [format $expression {*}$arguments];"
}
foreach {register cell} $eco_moves {
  lappend outputs next_$register
  lappend assigns "  assign next_$register = $cell;"
}

# Wrap the assigns in a module
set file [open $output w]
puts $file "module band_irq_gates ("
set ports {}
foreach wire $inputs {
  lappend ports "  input  logic $wire"
}
foreach wire $outputs {
  lappend ports "  output logic $wire"
}
puts $file [join $ports ",\n"]
puts $file ");"
foreach {name kind pins} $eco_cells {
  if {$kind ne "sdfrbpq_1"} {
    puts $file "  logic $name;"
  }
}
puts $file [join $assigns \n]
puts $file "endmodule"
close $file
puts "wrote [llength $assigns] assigns on [llength $inputs] inputs to $output"
