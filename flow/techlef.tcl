# Seven-layer technology LEF: the kit's, without M8, M9 and what connects to them

lassign $argv source target

# V7 and V8 join M7 to M9, and V9 and Pad sit above M9, so all four go with it.
set removed_layers {V7 M8 V8 M9 V9 Pad}

set input [open $source]
set lines [split [read $input] \n]
close $input

# Drop each LAYER block of a removed layer, and each VIA or VIARULE block that
# names one, with the blank line after it. Every other line is copied as it is.
set kept {}
set block {}
set in_block 0
set drop_block 0
set skip_blank 0
foreach line $lines {
  if {!$in_block && [regexp {^(LAYER|VIA|VIARULE)\s+(\S+)} $line -> kind name]} {
    set in_block 1
    set block_name $name
    set block [list $line]
    set drop_block [expr {$kind eq "LAYER" && $name in $removed_layers}]
    continue
  }
  if {$in_block} {
    lappend block $line
    if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer] && $layer in $removed_layers} {
      set drop_block 1
    }
    if {[regexp {^END\s+(\S+)} $line -> name] && $name eq $block_name} {
      set in_block 0
      if {$drop_block} {
        set skip_blank 1
      } else {
        lappend kept {*}$block
      }
    }
    continue
  }
  if {$skip_blank && [string trim $line] eq ""} {
    set skip_blank 0
    continue
  }
  set skip_blank 0
  lappend kept $line
}

if {$in_block} {
  error "$source: block $block_name has no END"
}

file mkdir [file dirname $target]
set output [open $target w]
puts -nonewline $output [join $kept \n]
close $output
