# release 2.0's final database as released: SHA-256 and size of each file, from a build of commit 7259fe7,
# whose layout inputs are those of commit 0f4760c, the release's layout; make handoff's manifest lists the same
# netlist and SPEF (cde_slice.v and cde_slice_FF.spef are copies of them) and has no DEF. checks/release_start.py
# compares a rebuild with it (make eco2-start-check).
a895a446c7e26d80693644f5b0798f335f94c60ef32d20efe260caa14a0701bc 16576092 6_final.v
a26e10a26f506fd68ddc32bcdeac31d4627de4c2a9206f64a68fc3055e7f653d 66153309 6_final.def
f0ceb175a88058377bd0572dd046f39256ab8c4eb94be7d3acaa968dd3221111 43967810 6_final.spef
