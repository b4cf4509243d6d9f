# SPEED GRADE 1100: HAND-OFF
# Included by grade1100/grade.mk. The grade's integration and power notes, its package and the
# package's checks.
