--- a/tests/formal/README.rst
+++ b/tests/formal/README.rst
@@ -13,6 +13,11 @@
 catch it. ``test=fill`` already fills the staging to 64 rows with more rows
 offered and LOADs draining it, and judges ``ld_ready`` at every edge.
 
+From release 1.4, ``ld_ready`` is also low after a read turn (interface
+note, Load staging), which only lowers it, so it is still high only below
+64 rows held and the argument stands. The miter then also holds the two
+copies' ``read_turn_last`` registers equal.
+
 We prove the mutant unobservable with SBY on smtbmc and z3. The check needs the
 pop rule of the issue logic, so it is proved in two parts.
 
--- a/tests/formal/load_guard_miter.sv
+++ b/tests/formal/load_guard_miter.sv
@@ -116,6 +116,7 @@
                      & (u_reference.head_row == u_mutant.head_row)
                      & (u_reference.held == u_mutant.held)
                      & (u_reference.ld_ready == u_mutant.ld_ready)
+                     & (u_reference.read_turn_last == u_mutant.read_turn_last)
                      & (!u_reference.read_landing
                         || u_reference.sram_read_data == u_mutant.sram_read_data);
 
