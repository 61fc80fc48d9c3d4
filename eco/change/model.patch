diff --git a/model/rdr_model.py b/model/rdr_model.py
index cfba253..4d5c15a 100644
--- a/model/rdr_model.py
+++ b/model/rdr_model.py
@@ -197,7 +197,7 @@ class Lane:
                 else:
                     word = stack_update(self.stack[address], pixel, info.exceed)
                 self.stack[address] = word
-                if info.last_die and word[2] >= info.count:
+                if info.last_die and info.count != 0 and word[2] >= info.count:
                     candidates.append(candidate_word(info.site, self.index, y, x, word[2],
                                                      info.die + 1, word[1]))
         return shift_x, shift_y, candidates
