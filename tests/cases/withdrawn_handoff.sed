0,/^ fakeram7_128x64 /s// fakeram_256x64 /
