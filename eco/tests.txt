# bench tests of the ECO copy, added to those of the release bench
+test=lock_lost
