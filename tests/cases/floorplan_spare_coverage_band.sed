# expect: 1 cell in the bands lies over 200 um from the nearest spare cluster
/^    - spare_19_/d
