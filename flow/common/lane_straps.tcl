# Top M6 straps across each lane, in lane coordinates

# VSS and VDD alternate every half pitch, the first VSS centre line at the
# offset. The lane's abstract cuts its supply pins at these crossings, so the
# top's grid and the abstract both take the figures from here.
set lane_m6_width 0.288
set lane_m6_pitch 2.16
set lane_m6_offset 0.5
