# The grid's via pads on a supply pin take the pin's height, and the memories'
# M4 bars are 96 nm high, an even multiple of the minimum width that the deck
# forbids for a lone shape (M4.W.3). Each such via is swapped for a copy whose
# pad is one minimum width lower, which still lies inside the pin.
proc trim_even_via_pads {block layer_name} {
    set layer [[[$block getDataBase] getTech] findLayer $layer_name]
    set unit [$layer getWidth]
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set swaps [dict create]

    foreach via [$block getVias] {
        set even 0
        foreach box [$via getBoxes] {
            if {[$box getTechLayer] ne $layer} {
                continue
            }
            set across [expr {$horizontal ? [$box getDY] : [$box getDX]}]
            if {$across % $unit == 0 && ($across / $unit) % 2 == 0} {
                set even 1
            }
        }
        if {!$even} {
            continue
        }
        set copy [odb::dbVia_create $block "[$via getName]_odd"]
        foreach box [$via getBoxes] {
            set x0 [$box xMin]
            set y0 [$box yMin]
            set x1 [$box xMax]
            set y1 [$box yMax]
            if {[$box getTechLayer] eq $layer} {
                set half [expr {$unit / 2}]
                if {$horizontal} {
                    set y0 [expr {$y0 + $half}]
                    set y1 [expr {$y1 - $half}]
                } else {
                    set x0 [expr {$x0 + $half}]
                    set x1 [expr {$x1 - $half}]
                }
            }
            odb::dbBox_create $copy [$box getTechLayer] $x0 $y0 $x1 $y1
        }
        dict set swaps [$via getName] $copy
    }

    set swapped 0
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {![$sbox isVia]} {
                    continue
                }
                set via [$sbox getBlockVia]
                if {$via eq "NULL" || $via eq "" || ![dict exists $swaps [$via getName]]} {
                    continue
                }
                set location [$sbox getViaXY]
                odb::dbSBox_create $swire [dict get $swaps [$via getName]] {*}$location [$sbox getWireShapeType]
                odb::dbSBox_destroy $sbox
                incr swapped
            }
        }
    }
    puts "power vias: $swapped vias on $layer_name swapped for pads of an odd width ([dict size $swaps] via types)"
}
