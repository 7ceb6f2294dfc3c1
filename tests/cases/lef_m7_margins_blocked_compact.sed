# The compact abstract's M7 blockage put back over the west and east die margins
/^    LAYER M7 ;$/,/^    LAYER /{
s/^     RECT  2\.160 0\.000 4\.260 104\.760 ;$/     RECT  0.000 0.000 4.260 104.760 ;/
s/^     RECT  163\.356 0\.000 165\.456 104\.760 ;$/     RECT  163.356 0.000 167.616 104.760 ;/
}
