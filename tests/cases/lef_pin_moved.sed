# moves the clock pin by 1 um: the pin comparison must refuse it
0,/RECT  139.776/s/RECT  139.776/RECT  140.776/
