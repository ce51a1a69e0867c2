ECO patch: a diode on gate fanout3013/A in the limits stage

Route-23's GDS broke the antenna rule at fanout3013/A (net3000, scan-enable
tree), 200.6 against 200 on Metal3. This patch adds the named diode that
the limits stage placed at commit 424f10f. The antenna stage
(flow/antenna.sh) now finds and mends such gates on the layout that it
builds, so the build no longer applies this patch, and neither make nor
CI reads it. It applies to flow/limits.tcl from commit 06fb2f3 on:

    git apply flow/eco/fanout3013_diode.patch

Generated: the block between "# Diodes by ECO" and its closing puts,
taken from flow/limits.tcl at commit 424f10f and put back after
mend_macro_diodes in the current file, then written with diff -u.

--- a/flow/limits.tcl
+++ b/flow/limits.tcl
@@ -117,6 +117,41 @@
 source $::env(FLOW_SRC)/diode_mend.tcl
 mend_macro_diodes $block
 
+# Diodes by ECO at the gates that the strict GDS antenna check marked
+# On route-23's GDS the kit's deck, counting a diffusion only from the metal that joins it, read
+# fanout3013/A (scan enable tree) at 200.6 against 200 on Metal3; the router's check passes it,
+# because it counts the driver's diffusion on every layer. Each listed gate gets a diode on its
+# cell, legalised with the others and joined when the net is routed again. A gate that already
+# has a diode on its net within 3 um is left, so the second run adds none.
+set eco_diode_gates {fanout3013/A}
+set eco_diodes 0
+foreach name $eco_diode_gates {
+  lassign [split $name /] inst_name pin_name
+  set inst [$block findInst $inst_name]
+  if {$inst eq "NULL"} { error "limits: ECO gate $name is not in the design" }
+  set iterm [$inst findITerm $pin_name]
+  set net [$iterm getNet]
+  if {$net eq "NULL"} { error "limits: ECO gate $name is on no net" }
+  set box [$inst getBBox]
+  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
+  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
+  set near 0
+  foreach pin [$net getITerms] {
+    set other [$pin getInst]
+    if {[[$other getMaster] getName] eq $::macro_diode_master && [diode_mend_distance $other $x $y] <= 3.0} {
+      set near 1
+    }
+  }
+  if {$near} continue
+  set master [[ord::get_db] findMaster $::macro_diode_master]
+  set diode [odb::dbInst_create $block $master "eco_diode_${prefix}_$eco_diodes"]
+  $diode setLocation [$box xMin] [$box yMin]
+  $diode setPlacementStatus PLACED
+  [$diode findITerm A] connect $net
+  puts "limits: ECO diode on $name ([$net getName])"
+  incr eco_diodes
+}
+puts "limits: $eco_diodes ECO diodes"
 join_fences $block
 detailed_placement
 unlock_macro_diodes $block
