# Experiment rtl-1: print chain 1's fragment_mode registers and their
# neighbours in shift order.
source $::env(FLOW_DIR)/common/openroad.tcl
source $::env(FLOW_DIR)/slice/chain_order.tcl
source $::env(SETTINGS)
load_views
read_db $::env(IN)
set regs [chain_registers 1]
set n [llength $regs]
for {set i 0} {$i < $n} {incr i} {
  set name [[lindex $regs $i] getName]
  if {[regexp {_7722[89]_|fragment_mode} $name]} {
    set p [expr {$i>0 ? [[lindex $regs [expr $i-1]] getName] : "-"}]
    set q [expr {$i<$n-1 ? [[lindex $regs [expr $i+1]] getName] : "-"}]
    puts "$i $name | prev $p | next $q"
  }
}
