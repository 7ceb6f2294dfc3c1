# The abstract's M7 blockage put back over the west and east die margins
/^    LAYER M7 ;$/,/^    LAYER /{
s/^     RECT  2\.160 0\.000 4\.260 110\.430 ;$/     RECT  0.000 0.000 4.260 110.430 ;/
s/^     RECT  172\.482 0\.000 174\.582 110\.430 ;$/     RECT  172.482 0.000 176.742 110.430 ;/
}
