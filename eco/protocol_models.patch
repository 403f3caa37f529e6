Release 1.4 protocol models: invalidate op 3 (all other contexts).

Both models name their invalidates concretely, so op 3 joins them as
OTHER_C1, all other contexts than context 1. It removes P0, P1 and R, leaves Q,
and marks the misses of K0 and K1. In the pipeline model it runs the walk like
by context and all. Op 3 of context 0 covers and marks exactly what by context
1 does, so it adds no case.

--- a/formal/messages.m
+++ b/formal/messages.m
@@ -26,7 +26,8 @@
   Page: enum { EMPTY, P0, P1, R, Q };
   MainRow: enum { M0, M1 };
   SpillRow: enum { S0, S1 };
-  InvOp: enum { ADDR_K0, CTX_C1, ALL };
+  -- all other contexts than 0 (op 3) acts as by context 1
+  InvOp: enum { ADDR_K0, CTX_C1, OTHER_C1, ALL };
   WalkResult: enum { SIZE_4K, SIZE_2M, FAULT };
 
   EntryState: enum { FREE, READY, WAITING };
@@ -172,6 +173,7 @@
   if page = EMPTY then return false; endif;
   if op = ALL then return true; endif;
   if op = CTX_C1 then return page = Q; endif;
+  if op = OTHER_C1 then return page != Q; endif;
   return page = P0 | page = R;
 end;
 
@@ -179,6 +181,7 @@
 begin
   if op = ALL then return true; endif;
   if op = CTX_C1 then return key = K2; endif;
+  if op = OTHER_C1 then return key != K2; endif;
   return key != K2;
 end;
 
--- a/formal/pipeline.m
+++ b/formal/pipeline.m
@@ -31,8 +31,9 @@
   Page: enum { EMPTY, P0, P1, R, Q };
   MainRow: enum { M0, M1 };
   SpillRow: enum { S0, S1 };
-  -- by address of K1 mirrors K0, by address of K2 and by context 0 add no case
-  InvOp: enum { ADDR_K0, CTX_C1, ALL };
+  -- by address of K1 mirrors K0, by address of K2 and by context 0 add no case,
+  -- and all other contexts than 0 (op 3) acts as by context 1
+  InvOp: enum { ADDR_K0, CTX_C1, OTHER_C1, ALL };
   WalkResult: enum { SIZE_4K, SIZE_2M, FAULT };
 
   EntryState: enum { FREE, READY, ISSUED, WAITING };
@@ -172,6 +173,7 @@
   if page = EMPTY then return false; endif;
   if op = ALL then return true; endif;
   if op = CTX_C1 then return page = Q; endif;
+  if op = OTHER_C1 then return page != Q; endif;
   return page = P0 | page = R;
 end;
 
@@ -180,6 +182,7 @@
 begin
   if op = ALL then return true; endif;
   if op = CTX_C1 then return key = K2; endif;
+  if op = OTHER_C1 then return key != K2; endif;
   if !MARK_WHOLE_REGION then return key = K0; endif;
   return key != K2;
 end;
