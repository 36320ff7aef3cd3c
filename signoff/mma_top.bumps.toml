# Feed points of the bump array. Each rail has its own array at a 40 um
# pitch, the VSS array shifted by half a pitch in both axes, and the array
# runs on past the block's edges. Under each bump's 16 um pad the M9 straps
# of its rail are fed at five points along each strap.
[power]
sources.VDD = [
    ["M9", 15.000, 25.2], ["M9", 15.000, 28.2], ["M9", 15.000, 31.2], ["M9", 15.000, 34.2],
    ["M9", 15.000, 37.2], ["M9", 21.000, 25.2], ["M9", 21.000, 28.2], ["M9", 21.000, 31.2],
    ["M9", 21.000, 34.2], ["M9", 21.000, 37.2], ["M9", 15.000, 65.2], ["M9", 15.000, 68.2],
    ["M9", 15.000, 71.2], ["M9", 15.000, 74.2], ["M9", 15.000, 77.2], ["M9", 21.000, 65.2],
    ["M9", 21.000, 68.2], ["M9", 21.000, 71.2], ["M9", 21.000, 74.2], ["M9", 21.000, 77.2],
    ["M9", 15.000, 105.2], ["M9", 15.000, 108.2], ["M9", 15.000, 111.2], ["M9", 15.000, 114.2],
    ["M9", 15.000, 117.2], ["M9", 21.000, 105.2], ["M9", 21.000, 108.2], ["M9", 21.000, 111.2],
    ["M9", 21.000, 114.2], ["M9", 21.000, 117.2], ["M9", 15.000, 145.2], ["M9", 15.000, 148.2],
    ["M9", 15.000, 151.2], ["M9", 15.000, 154.2], ["M9", 15.000, 157.2], ["M9", 21.000, 145.2],
    ["M9", 21.000, 148.2], ["M9", 21.000, 151.2], ["M9", 21.000, 154.2], ["M9", 21.000, 157.2],
    ["M9", 15.000, 185.2], ["M9", 15.000, 188.2], ["M9", 15.000, 191.2], ["M9", 15.000, 194.2],
    ["M9", 15.000, 197.2], ["M9", 21.000, 185.2], ["M9", 21.000, 188.2], ["M9", 21.000, 191.2],
    ["M9", 21.000, 194.2], ["M9", 21.000, 197.2], ["M9", 57.000, 25.2], ["M9", 57.000, 28.2],
    ["M9", 57.000, 31.2], ["M9", 57.000, 34.2], ["M9", 57.000, 37.2], ["M9", 63.000, 25.2],
    ["M9", 63.000, 28.2], ["M9", 63.000, 31.2], ["M9", 63.000, 34.2], ["M9", 63.000, 37.2],
    ["M9", 57.000, 65.2], ["M9", 57.000, 68.2], ["M9", 57.000, 71.2], ["M9", 57.000, 74.2],
    ["M9", 57.000, 77.2], ["M9", 63.000, 65.2], ["M9", 63.000, 68.2], ["M9", 63.000, 71.2],
    ["M9", 63.000, 74.2], ["M9", 63.000, 77.2], ["M9", 57.000, 105.2], ["M9", 57.000, 108.2],
    ["M9", 57.000, 111.2], ["M9", 57.000, 114.2], ["M9", 57.000, 117.2], ["M9", 63.000, 105.2],
    ["M9", 63.000, 108.2], ["M9", 63.000, 111.2], ["M9", 63.000, 114.2], ["M9", 63.000, 117.2],
    ["M9", 57.000, 145.2], ["M9", 57.000, 148.2], ["M9", 57.000, 151.2], ["M9", 57.000, 154.2],
    ["M9", 57.000, 157.2], ["M9", 63.000, 145.2], ["M9", 63.000, 148.2], ["M9", 63.000, 151.2],
    ["M9", 63.000, 154.2], ["M9", 63.000, 157.2], ["M9", 57.000, 185.2], ["M9", 57.000, 188.2],
    ["M9", 57.000, 191.2], ["M9", 57.000, 194.2], ["M9", 57.000, 197.2], ["M9", 63.000, 185.2],
    ["M9", 63.000, 188.2], ["M9", 63.000, 191.2], ["M9", 63.000, 194.2], ["M9", 63.000, 197.2],
    ["M9", 93.000, 25.2], ["M9", 93.000, 28.2], ["M9", 93.000, 31.2], ["M9", 93.000, 34.2],
    ["M9", 93.000, 37.2], ["M9", 99.000, 25.2], ["M9", 99.000, 28.2], ["M9", 99.000, 31.2],
    ["M9", 99.000, 34.2], ["M9", 99.000, 37.2], ["M9", 105.000, 25.2], ["M9", 105.000, 28.2],
    ["M9", 105.000, 31.2], ["M9", 105.000, 34.2], ["M9", 105.000, 37.2], ["M9", 93.000, 65.2],
    ["M9", 93.000, 68.2], ["M9", 93.000, 71.2], ["M9", 93.000, 74.2], ["M9", 93.000, 77.2],
    ["M9", 99.000, 65.2], ["M9", 99.000, 68.2], ["M9", 99.000, 71.2], ["M9", 99.000, 74.2],
    ["M9", 99.000, 77.2], ["M9", 105.000, 65.2], ["M9", 105.000, 68.2], ["M9", 105.000, 71.2],
    ["M9", 105.000, 74.2], ["M9", 105.000, 77.2], ["M9", 93.000, 105.2], ["M9", 93.000, 108.2],
    ["M9", 93.000, 111.2], ["M9", 93.000, 114.2], ["M9", 93.000, 117.2], ["M9", 99.000, 105.2],
    ["M9", 99.000, 108.2], ["M9", 99.000, 111.2], ["M9", 99.000, 114.2], ["M9", 99.000, 117.2],
    ["M9", 105.000, 105.2], ["M9", 105.000, 108.2], ["M9", 105.000, 111.2], ["M9", 105.000, 114.2],
    ["M9", 105.000, 117.2], ["M9", 93.000, 145.2], ["M9", 93.000, 148.2], ["M9", 93.000, 151.2],
    ["M9", 93.000, 154.2], ["M9", 93.000, 157.2], ["M9", 99.000, 145.2], ["M9", 99.000, 148.2],
    ["M9", 99.000, 151.2], ["M9", 99.000, 154.2], ["M9", 99.000, 157.2], ["M9", 105.000, 145.2],
    ["M9", 105.000, 148.2], ["M9", 105.000, 151.2], ["M9", 105.000, 154.2], ["M9", 105.000, 157.2],
    ["M9", 93.000, 185.2], ["M9", 93.000, 188.2], ["M9", 93.000, 191.2], ["M9", 93.000, 194.2],
    ["M9", 93.000, 197.2], ["M9", 99.000, 185.2], ["M9", 99.000, 188.2], ["M9", 99.000, 191.2],
    ["M9", 99.000, 194.2], ["M9", 99.000, 197.2], ["M9", 105.000, 185.2], ["M9", 105.000, 188.2],
    ["M9", 105.000, 191.2], ["M9", 105.000, 194.2], ["M9", 105.000, 197.2], ["M9", 135.000, 25.2],
    ["M9", 135.000, 28.2], ["M9", 135.000, 31.2], ["M9", 135.000, 34.2], ["M9", 135.000, 37.2],
    ["M9", 141.000, 25.2], ["M9", 141.000, 28.2], ["M9", 141.000, 31.2], ["M9", 141.000, 34.2],
    ["M9", 141.000, 37.2], ["M9", 135.000, 65.2], ["M9", 135.000, 68.2], ["M9", 135.000, 71.2],
    ["M9", 135.000, 74.2], ["M9", 135.000, 77.2], ["M9", 141.000, 65.2], ["M9", 141.000, 68.2],
    ["M9", 141.000, 71.2], ["M9", 141.000, 74.2], ["M9", 141.000, 77.2], ["M9", 135.000, 105.2],
    ["M9", 135.000, 108.2], ["M9", 135.000, 111.2], ["M9", 135.000, 114.2], ["M9", 135.000, 117.2],
    ["M9", 141.000, 105.2], ["M9", 141.000, 108.2], ["M9", 141.000, 111.2], ["M9", 141.000, 114.2],
    ["M9", 141.000, 117.2], ["M9", 135.000, 145.2], ["M9", 135.000, 148.2], ["M9", 135.000, 151.2],
    ["M9", 135.000, 154.2], ["M9", 135.000, 157.2], ["M9", 141.000, 145.2], ["M9", 141.000, 148.2],
    ["M9", 141.000, 151.2], ["M9", 141.000, 154.2], ["M9", 141.000, 157.2], ["M9", 135.000, 185.2],
    ["M9", 135.000, 188.2], ["M9", 135.000, 191.2], ["M9", 135.000, 194.2], ["M9", 135.000, 197.2],
    ["M9", 141.000, 185.2], ["M9", 141.000, 188.2], ["M9", 141.000, 191.2], ["M9", 141.000, 194.2],
    ["M9", 141.000, 197.2], ["M9", 177.000, 25.2], ["M9", 177.000, 28.2], ["M9", 177.000, 31.2],
    ["M9", 177.000, 34.2], ["M9", 177.000, 37.2], ["M9", 183.000, 25.2], ["M9", 183.000, 28.2],
    ["M9", 183.000, 31.2], ["M9", 183.000, 34.2], ["M9", 183.000, 37.2], ["M9", 177.000, 65.2],
    ["M9", 177.000, 68.2], ["M9", 177.000, 71.2], ["M9", 177.000, 74.2], ["M9", 177.000, 77.2],
    ["M9", 183.000, 65.2], ["M9", 183.000, 68.2], ["M9", 183.000, 71.2], ["M9", 183.000, 74.2],
    ["M9", 183.000, 77.2], ["M9", 177.000, 105.2], ["M9", 177.000, 108.2], ["M9", 177.000, 111.2],
    ["M9", 177.000, 114.2], ["M9", 177.000, 117.2], ["M9", 183.000, 105.2], ["M9", 183.000, 108.2],
    ["M9", 183.000, 111.2], ["M9", 183.000, 114.2], ["M9", 183.000, 117.2], ["M9", 177.000, 145.2],
    ["M9", 177.000, 148.2], ["M9", 177.000, 151.2], ["M9", 177.000, 154.2], ["M9", 177.000, 157.2],
    ["M9", 183.000, 145.2], ["M9", 183.000, 148.2], ["M9", 183.000, 151.2], ["M9", 183.000, 154.2],
    ["M9", 183.000, 157.2], ["M9", 177.000, 185.2], ["M9", 177.000, 188.2], ["M9", 177.000, 191.2],
    ["M9", 177.000, 194.2], ["M9", 177.000, 197.2], ["M9", 183.000, 185.2], ["M9", 183.000, 188.2],
    ["M9", 183.000, 191.2], ["M9", 183.000, 194.2], ["M9", 183.000, 197.2], ["M9", 213.000, 25.2],
    ["M9", 213.000, 28.2], ["M9", 213.000, 31.2], ["M9", 213.000, 34.2], ["M9", 213.000, 37.2],
    ["M9", 219.000, 25.2], ["M9", 219.000, 28.2], ["M9", 219.000, 31.2], ["M9", 219.000, 34.2],
    ["M9", 219.000, 37.2], ["M9", 225.000, 25.2], ["M9", 225.000, 28.2], ["M9", 225.000, 31.2],
    ["M9", 225.000, 34.2], ["M9", 225.000, 37.2], ["M9", 213.000, 65.2], ["M9", 213.000, 68.2],
    ["M9", 213.000, 71.2], ["M9", 213.000, 74.2], ["M9", 213.000, 77.2], ["M9", 219.000, 65.2],
    ["M9", 219.000, 68.2], ["M9", 219.000, 71.2], ["M9", 219.000, 74.2], ["M9", 219.000, 77.2],
    ["M9", 225.000, 65.2], ["M9", 225.000, 68.2], ["M9", 225.000, 71.2], ["M9", 225.000, 74.2],
    ["M9", 225.000, 77.2], ["M9", 213.000, 105.2], ["M9", 213.000, 108.2], ["M9", 213.000, 111.2],
    ["M9", 213.000, 114.2], ["M9", 213.000, 117.2], ["M9", 219.000, 105.2], ["M9", 219.000, 108.2],
    ["M9", 219.000, 111.2], ["M9", 219.000, 114.2], ["M9", 219.000, 117.2], ["M9", 225.000, 105.2],
    ["M9", 225.000, 108.2], ["M9", 225.000, 111.2], ["M9", 225.000, 114.2], ["M9", 225.000, 117.2],
    ["M9", 213.000, 145.2], ["M9", 213.000, 148.2], ["M9", 213.000, 151.2], ["M9", 213.000, 154.2],
    ["M9", 213.000, 157.2], ["M9", 219.000, 145.2], ["M9", 219.000, 148.2], ["M9", 219.000, 151.2],
    ["M9", 219.000, 154.2], ["M9", 219.000, 157.2], ["M9", 225.000, 145.2], ["M9", 225.000, 148.2],
    ["M9", 225.000, 151.2], ["M9", 225.000, 154.2], ["M9", 225.000, 157.2], ["M9", 213.000, 185.2],
    ["M9", 213.000, 188.2], ["M9", 213.000, 191.2], ["M9", 213.000, 194.2], ["M9", 213.000, 197.2],
    ["M9", 219.000, 185.2], ["M9", 219.000, 188.2], ["M9", 219.000, 191.2], ["M9", 219.000, 194.2],
    ["M9", 219.000, 197.2], ["M9", 225.000, 185.2], ["M9", 225.000, 188.2], ["M9", 225.000, 191.2],
    ["M9", 225.000, 194.2], ["M9", 225.000, 197.2], ["M9", 255.000, 25.2], ["M9", 255.000, 28.2],
    ["M9", 255.000, 31.2], ["M9", 255.000, 34.2], ["M9", 255.000, 37.2], ["M9", 261.000, 25.2],
    ["M9", 261.000, 28.2], ["M9", 261.000, 31.2], ["M9", 261.000, 34.2], ["M9", 261.000, 37.2],
    ["M9", 255.000, 65.2], ["M9", 255.000, 68.2], ["M9", 255.000, 71.2], ["M9", 255.000, 74.2],
    ["M9", 255.000, 77.2], ["M9", 261.000, 65.2], ["M9", 261.000, 68.2], ["M9", 261.000, 71.2],
    ["M9", 261.000, 74.2], ["M9", 261.000, 77.2], ["M9", 255.000, 105.2], ["M9", 255.000, 108.2],
    ["M9", 255.000, 111.2], ["M9", 255.000, 114.2], ["M9", 255.000, 117.2], ["M9", 261.000, 105.2],
    ["M9", 261.000, 108.2], ["M9", 261.000, 111.2], ["M9", 261.000, 114.2], ["M9", 261.000, 117.2],
    ["M9", 255.000, 145.2], ["M9", 255.000, 148.2], ["M9", 255.000, 151.2], ["M9", 255.000, 154.2],
    ["M9", 255.000, 157.2], ["M9", 261.000, 145.2], ["M9", 261.000, 148.2], ["M9", 261.000, 151.2],
    ["M9", 261.000, 154.2], ["M9", 261.000, 157.2], ["M9", 255.000, 185.2], ["M9", 255.000, 188.2],
    ["M9", 255.000, 191.2], ["M9", 255.000, 194.2], ["M9", 255.000, 197.2], ["M9", 261.000, 185.2],
    ["M9", 261.000, 188.2], ["M9", 261.000, 191.2], ["M9", 261.000, 194.2], ["M9", 261.000, 197.2],
]
sources.VSS = [
    ["M9", 6.000, 5.2], ["M9", 6.000, 8.2], ["M9", 6.000, 11.2], ["M9", 6.000, 14.2],
    ["M9", 6.000, 17.2], ["M9", 6.000, 45.2], ["M9", 6.000, 48.2], ["M9", 6.000, 51.2],
    ["M9", 6.000, 54.2], ["M9", 6.000, 57.2], ["M9", 6.000, 85.2], ["M9", 6.000, 88.2],
    ["M9", 6.000, 91.2], ["M9", 6.000, 94.2], ["M9", 6.000, 97.2], ["M9", 6.000, 125.2],
    ["M9", 6.000, 128.2], ["M9", 6.000, 131.2], ["M9", 6.000, 134.2], ["M9", 6.000, 137.2],
    ["M9", 6.000, 165.2], ["M9", 6.000, 168.2], ["M9", 6.000, 171.2], ["M9", 6.000, 174.2],
    ["M9", 6.000, 177.2], ["M9", 6.000, 205.2], ["M9", 6.000, 208.2], ["M9", 6.000, 211.2],
    ["M9", 6.000, 214.2], ["M9", 6.000, 217.2], ["M9", 36.000, 5.2], ["M9", 36.000, 8.2],
    ["M9", 36.000, 11.2], ["M9", 36.000, 14.2], ["M9", 36.000, 17.2], ["M9", 42.000, 5.2],
    ["M9", 42.000, 8.2], ["M9", 42.000, 11.2], ["M9", 42.000, 14.2], ["M9", 42.000, 17.2],
    ["M9", 36.000, 45.2], ["M9", 36.000, 48.2], ["M9", 36.000, 51.2], ["M9", 36.000, 54.2],
    ["M9", 36.000, 57.2], ["M9", 42.000, 45.2], ["M9", 42.000, 48.2], ["M9", 42.000, 51.2],
    ["M9", 42.000, 54.2], ["M9", 42.000, 57.2], ["M9", 36.000, 85.2], ["M9", 36.000, 88.2],
    ["M9", 36.000, 91.2], ["M9", 36.000, 94.2], ["M9", 36.000, 97.2], ["M9", 42.000, 85.2],
    ["M9", 42.000, 88.2], ["M9", 42.000, 91.2], ["M9", 42.000, 94.2], ["M9", 42.000, 97.2],
    ["M9", 36.000, 125.2], ["M9", 36.000, 128.2], ["M9", 36.000, 131.2], ["M9", 36.000, 134.2],
    ["M9", 36.000, 137.2], ["M9", 42.000, 125.2], ["M9", 42.000, 128.2], ["M9", 42.000, 131.2],
    ["M9", 42.000, 134.2], ["M9", 42.000, 137.2], ["M9", 36.000, 165.2], ["M9", 36.000, 168.2],
    ["M9", 36.000, 171.2], ["M9", 36.000, 174.2], ["M9", 36.000, 177.2], ["M9", 42.000, 165.2],
    ["M9", 42.000, 168.2], ["M9", 42.000, 171.2], ["M9", 42.000, 174.2], ["M9", 42.000, 177.2],
    ["M9", 36.000, 205.2], ["M9", 36.000, 208.2], ["M9", 36.000, 211.2], ["M9", 36.000, 214.2],
    ["M9", 36.000, 217.2], ["M9", 42.000, 205.2], ["M9", 42.000, 208.2], ["M9", 42.000, 211.2],
    ["M9", 42.000, 214.2], ["M9", 42.000, 217.2], ["M9", 72.000, 5.2], ["M9", 72.000, 8.2],
    ["M9", 72.000, 11.2], ["M9", 72.000, 14.2], ["M9", 72.000, 17.2], ["M9", 78.000, 5.2],
    ["M9", 78.000, 8.2], ["M9", 78.000, 11.2], ["M9", 78.000, 14.2], ["M9", 78.000, 17.2],
    ["M9", 84.000, 5.2], ["M9", 84.000, 8.2], ["M9", 84.000, 11.2], ["M9", 84.000, 14.2],
    ["M9", 84.000, 17.2], ["M9", 72.000, 45.2], ["M9", 72.000, 48.2], ["M9", 72.000, 51.2],
    ["M9", 72.000, 54.2], ["M9", 72.000, 57.2], ["M9", 78.000, 45.2], ["M9", 78.000, 48.2],
    ["M9", 78.000, 51.2], ["M9", 78.000, 54.2], ["M9", 78.000, 57.2], ["M9", 84.000, 45.2],
    ["M9", 84.000, 48.2], ["M9", 84.000, 51.2], ["M9", 84.000, 54.2], ["M9", 84.000, 57.2],
    ["M9", 72.000, 85.2], ["M9", 72.000, 88.2], ["M9", 72.000, 91.2], ["M9", 72.000, 94.2],
    ["M9", 72.000, 97.2], ["M9", 78.000, 85.2], ["M9", 78.000, 88.2], ["M9", 78.000, 91.2],
    ["M9", 78.000, 94.2], ["M9", 78.000, 97.2], ["M9", 84.000, 85.2], ["M9", 84.000, 88.2],
    ["M9", 84.000, 91.2], ["M9", 84.000, 94.2], ["M9", 84.000, 97.2], ["M9", 72.000, 125.2],
    ["M9", 72.000, 128.2], ["M9", 72.000, 131.2], ["M9", 72.000, 134.2], ["M9", 72.000, 137.2],
    ["M9", 78.000, 125.2], ["M9", 78.000, 128.2], ["M9", 78.000, 131.2], ["M9", 78.000, 134.2],
    ["M9", 78.000, 137.2], ["M9", 84.000, 125.2], ["M9", 84.000, 128.2], ["M9", 84.000, 131.2],
    ["M9", 84.000, 134.2], ["M9", 84.000, 137.2], ["M9", 72.000, 165.2], ["M9", 72.000, 168.2],
    ["M9", 72.000, 171.2], ["M9", 72.000, 174.2], ["M9", 72.000, 177.2], ["M9", 78.000, 165.2],
    ["M9", 78.000, 168.2], ["M9", 78.000, 171.2], ["M9", 78.000, 174.2], ["M9", 78.000, 177.2],
    ["M9", 84.000, 165.2], ["M9", 84.000, 168.2], ["M9", 84.000, 171.2], ["M9", 84.000, 174.2],
    ["M9", 84.000, 177.2], ["M9", 72.000, 205.2], ["M9", 72.000, 208.2], ["M9", 72.000, 211.2],
    ["M9", 72.000, 214.2], ["M9", 72.000, 217.2], ["M9", 78.000, 205.2], ["M9", 78.000, 208.2],
    ["M9", 78.000, 211.2], ["M9", 78.000, 214.2], ["M9", 78.000, 217.2], ["M9", 84.000, 205.2],
    ["M9", 84.000, 208.2], ["M9", 84.000, 211.2], ["M9", 84.000, 214.2], ["M9", 84.000, 217.2],
    ["M9", 114.000, 5.2], ["M9", 114.000, 8.2], ["M9", 114.000, 11.2], ["M9", 114.000, 14.2],
    ["M9", 114.000, 17.2], ["M9", 120.000, 5.2], ["M9", 120.000, 8.2], ["M9", 120.000, 11.2],
    ["M9", 120.000, 14.2], ["M9", 120.000, 17.2], ["M9", 126.000, 5.2], ["M9", 126.000, 8.2],
    ["M9", 126.000, 11.2], ["M9", 126.000, 14.2], ["M9", 126.000, 17.2], ["M9", 114.000, 45.2],
    ["M9", 114.000, 48.2], ["M9", 114.000, 51.2], ["M9", 114.000, 54.2], ["M9", 114.000, 57.2],
    ["M9", 120.000, 45.2], ["M9", 120.000, 48.2], ["M9", 120.000, 51.2], ["M9", 120.000, 54.2],
    ["M9", 120.000, 57.2], ["M9", 126.000, 45.2], ["M9", 126.000, 48.2], ["M9", 126.000, 51.2],
    ["M9", 126.000, 54.2], ["M9", 126.000, 57.2], ["M9", 114.000, 85.2], ["M9", 114.000, 88.2],
    ["M9", 114.000, 91.2], ["M9", 114.000, 94.2], ["M9", 114.000, 97.2], ["M9", 120.000, 85.2],
    ["M9", 120.000, 88.2], ["M9", 120.000, 91.2], ["M9", 120.000, 94.2], ["M9", 120.000, 97.2],
    ["M9", 126.000, 85.2], ["M9", 126.000, 88.2], ["M9", 126.000, 91.2], ["M9", 126.000, 94.2],
    ["M9", 126.000, 97.2], ["M9", 114.000, 125.2], ["M9", 114.000, 128.2], ["M9", 114.000, 131.2],
    ["M9", 114.000, 134.2], ["M9", 114.000, 137.2], ["M9", 120.000, 125.2], ["M9", 120.000, 128.2],
    ["M9", 120.000, 131.2], ["M9", 120.000, 134.2], ["M9", 120.000, 137.2], ["M9", 126.000, 125.2],
    ["M9", 126.000, 128.2], ["M9", 126.000, 131.2], ["M9", 126.000, 134.2], ["M9", 126.000, 137.2],
    ["M9", 114.000, 165.2], ["M9", 114.000, 168.2], ["M9", 114.000, 171.2], ["M9", 114.000, 174.2],
    ["M9", 114.000, 177.2], ["M9", 120.000, 165.2], ["M9", 120.000, 168.2], ["M9", 120.000, 171.2],
    ["M9", 120.000, 174.2], ["M9", 120.000, 177.2], ["M9", 126.000, 165.2], ["M9", 126.000, 168.2],
    ["M9", 126.000, 171.2], ["M9", 126.000, 174.2], ["M9", 126.000, 177.2], ["M9", 114.000, 205.2],
    ["M9", 114.000, 208.2], ["M9", 114.000, 211.2], ["M9", 114.000, 214.2], ["M9", 114.000, 217.2],
    ["M9", 120.000, 205.2], ["M9", 120.000, 208.2], ["M9", 120.000, 211.2], ["M9", 120.000, 214.2],
    ["M9", 120.000, 217.2], ["M9", 126.000, 205.2], ["M9", 126.000, 208.2], ["M9", 126.000, 211.2],
    ["M9", 126.000, 214.2], ["M9", 126.000, 217.2], ["M9", 156.000, 5.2], ["M9", 156.000, 8.2],
    ["M9", 156.000, 11.2], ["M9", 156.000, 14.2], ["M9", 156.000, 17.2], ["M9", 162.000, 5.2],
    ["M9", 162.000, 8.2], ["M9", 162.000, 11.2], ["M9", 162.000, 14.2], ["M9", 162.000, 17.2],
    ["M9", 156.000, 45.2], ["M9", 156.000, 48.2], ["M9", 156.000, 51.2], ["M9", 156.000, 54.2],
    ["M9", 156.000, 57.2], ["M9", 162.000, 45.2], ["M9", 162.000, 48.2], ["M9", 162.000, 51.2],
    ["M9", 162.000, 54.2], ["M9", 162.000, 57.2], ["M9", 156.000, 85.2], ["M9", 156.000, 88.2],
    ["M9", 156.000, 91.2], ["M9", 156.000, 94.2], ["M9", 156.000, 97.2], ["M9", 162.000, 85.2],
    ["M9", 162.000, 88.2], ["M9", 162.000, 91.2], ["M9", 162.000, 94.2], ["M9", 162.000, 97.2],
    ["M9", 156.000, 125.2], ["M9", 156.000, 128.2], ["M9", 156.000, 131.2], ["M9", 156.000, 134.2],
    ["M9", 156.000, 137.2], ["M9", 162.000, 125.2], ["M9", 162.000, 128.2], ["M9", 162.000, 131.2],
    ["M9", 162.000, 134.2], ["M9", 162.000, 137.2], ["M9", 156.000, 165.2], ["M9", 156.000, 168.2],
    ["M9", 156.000, 171.2], ["M9", 156.000, 174.2], ["M9", 156.000, 177.2], ["M9", 162.000, 165.2],
    ["M9", 162.000, 168.2], ["M9", 162.000, 171.2], ["M9", 162.000, 174.2], ["M9", 162.000, 177.2],
    ["M9", 156.000, 205.2], ["M9", 156.000, 208.2], ["M9", 156.000, 211.2], ["M9", 156.000, 214.2],
    ["M9", 156.000, 217.2], ["M9", 162.000, 205.2], ["M9", 162.000, 208.2], ["M9", 162.000, 211.2],
    ["M9", 162.000, 214.2], ["M9", 162.000, 217.2], ["M9", 192.000, 5.2], ["M9", 192.000, 8.2],
    ["M9", 192.000, 11.2], ["M9", 192.000, 14.2], ["M9", 192.000, 17.2], ["M9", 198.000, 5.2],
    ["M9", 198.000, 8.2], ["M9", 198.000, 11.2], ["M9", 198.000, 14.2], ["M9", 198.000, 17.2],
    ["M9", 204.000, 5.2], ["M9", 204.000, 8.2], ["M9", 204.000, 11.2], ["M9", 204.000, 14.2],
    ["M9", 204.000, 17.2], ["M9", 192.000, 45.2], ["M9", 192.000, 48.2], ["M9", 192.000, 51.2],
    ["M9", 192.000, 54.2], ["M9", 192.000, 57.2], ["M9", 198.000, 45.2], ["M9", 198.000, 48.2],
    ["M9", 198.000, 51.2], ["M9", 198.000, 54.2], ["M9", 198.000, 57.2], ["M9", 204.000, 45.2],
    ["M9", 204.000, 48.2], ["M9", 204.000, 51.2], ["M9", 204.000, 54.2], ["M9", 204.000, 57.2],
    ["M9", 192.000, 85.2], ["M9", 192.000, 88.2], ["M9", 192.000, 91.2], ["M9", 192.000, 94.2],
    ["M9", 192.000, 97.2], ["M9", 198.000, 85.2], ["M9", 198.000, 88.2], ["M9", 198.000, 91.2],
    ["M9", 198.000, 94.2], ["M9", 198.000, 97.2], ["M9", 204.000, 85.2], ["M9", 204.000, 88.2],
    ["M9", 204.000, 91.2], ["M9", 204.000, 94.2], ["M9", 204.000, 97.2], ["M9", 192.000, 125.2],
    ["M9", 192.000, 128.2], ["M9", 192.000, 131.2], ["M9", 192.000, 134.2], ["M9", 192.000, 137.2],
    ["M9", 198.000, 125.2], ["M9", 198.000, 128.2], ["M9", 198.000, 131.2], ["M9", 198.000, 134.2],
    ["M9", 198.000, 137.2], ["M9", 204.000, 125.2], ["M9", 204.000, 128.2], ["M9", 204.000, 131.2],
    ["M9", 204.000, 134.2], ["M9", 204.000, 137.2], ["M9", 192.000, 165.2], ["M9", 192.000, 168.2],
    ["M9", 192.000, 171.2], ["M9", 192.000, 174.2], ["M9", 192.000, 177.2], ["M9", 198.000, 165.2],
    ["M9", 198.000, 168.2], ["M9", 198.000, 171.2], ["M9", 198.000, 174.2], ["M9", 198.000, 177.2],
    ["M9", 204.000, 165.2], ["M9", 204.000, 168.2], ["M9", 204.000, 171.2], ["M9", 204.000, 174.2],
    ["M9", 204.000, 177.2], ["M9", 192.000, 205.2], ["M9", 192.000, 208.2], ["M9", 192.000, 211.2],
    ["M9", 192.000, 214.2], ["M9", 192.000, 217.2], ["M9", 198.000, 205.2], ["M9", 198.000, 208.2],
    ["M9", 198.000, 211.2], ["M9", 198.000, 214.2], ["M9", 198.000, 217.2], ["M9", 204.000, 205.2],
    ["M9", 204.000, 208.2], ["M9", 204.000, 211.2], ["M9", 204.000, 214.2], ["M9", 204.000, 217.2],
    ["M9", 234.000, 5.2], ["M9", 234.000, 8.2], ["M9", 234.000, 11.2], ["M9", 234.000, 14.2],
    ["M9", 234.000, 17.2], ["M9", 240.000, 5.2], ["M9", 240.000, 8.2], ["M9", 240.000, 11.2],
    ["M9", 240.000, 14.2], ["M9", 240.000, 17.2], ["M9", 246.000, 5.2], ["M9", 246.000, 8.2],
    ["M9", 246.000, 11.2], ["M9", 246.000, 14.2], ["M9", 246.000, 17.2], ["M9", 234.000, 45.2],
    ["M9", 234.000, 48.2], ["M9", 234.000, 51.2], ["M9", 234.000, 54.2], ["M9", 234.000, 57.2],
    ["M9", 240.000, 45.2], ["M9", 240.000, 48.2], ["M9", 240.000, 51.2], ["M9", 240.000, 54.2],
    ["M9", 240.000, 57.2], ["M9", 246.000, 45.2], ["M9", 246.000, 48.2], ["M9", 246.000, 51.2],
    ["M9", 246.000, 54.2], ["M9", 246.000, 57.2], ["M9", 234.000, 85.2], ["M9", 234.000, 88.2],
    ["M9", 234.000, 91.2], ["M9", 234.000, 94.2], ["M9", 234.000, 97.2], ["M9", 240.000, 85.2],
    ["M9", 240.000, 88.2], ["M9", 240.000, 91.2], ["M9", 240.000, 94.2], ["M9", 240.000, 97.2],
    ["M9", 246.000, 85.2], ["M9", 246.000, 88.2], ["M9", 246.000, 91.2], ["M9", 246.000, 94.2],
    ["M9", 246.000, 97.2], ["M9", 234.000, 125.2], ["M9", 234.000, 128.2], ["M9", 234.000, 131.2],
    ["M9", 234.000, 134.2], ["M9", 234.000, 137.2], ["M9", 240.000, 125.2], ["M9", 240.000, 128.2],
    ["M9", 240.000, 131.2], ["M9", 240.000, 134.2], ["M9", 240.000, 137.2], ["M9", 246.000, 125.2],
    ["M9", 246.000, 128.2], ["M9", 246.000, 131.2], ["M9", 246.000, 134.2], ["M9", 246.000, 137.2],
    ["M9", 234.000, 165.2], ["M9", 234.000, 168.2], ["M9", 234.000, 171.2], ["M9", 234.000, 174.2],
    ["M9", 234.000, 177.2], ["M9", 240.000, 165.2], ["M9", 240.000, 168.2], ["M9", 240.000, 171.2],
    ["M9", 240.000, 174.2], ["M9", 240.000, 177.2], ["M9", 246.000, 165.2], ["M9", 246.000, 168.2],
    ["M9", 246.000, 171.2], ["M9", 246.000, 174.2], ["M9", 246.000, 177.2], ["M9", 234.000, 205.2],
    ["M9", 234.000, 208.2], ["M9", 234.000, 211.2], ["M9", 234.000, 214.2], ["M9", 234.000, 217.2],
    ["M9", 240.000, 205.2], ["M9", 240.000, 208.2], ["M9", 240.000, 211.2], ["M9", 240.000, 214.2],
    ["M9", 240.000, 217.2], ["M9", 246.000, 205.2], ["M9", 246.000, 208.2], ["M9", 246.000, 211.2],
    ["M9", 246.000, 214.2], ["M9", 246.000, 217.2], ["M9", 276.000, 5.2], ["M9", 276.000, 8.2],
    ["M9", 276.000, 11.2], ["M9", 276.000, 14.2], ["M9", 276.000, 17.2], ["M9", 276.000, 45.2],
    ["M9", 276.000, 48.2], ["M9", 276.000, 51.2], ["M9", 276.000, 54.2], ["M9", 276.000, 57.2],
    ["M9", 276.000, 85.2], ["M9", 276.000, 88.2], ["M9", 276.000, 91.2], ["M9", 276.000, 94.2],
    ["M9", 276.000, 97.2], ["M9", 276.000, 125.2], ["M9", 276.000, 128.2], ["M9", 276.000, 131.2],
    ["M9", 276.000, 134.2], ["M9", 276.000, 137.2], ["M9", 276.000, 165.2], ["M9", 276.000, 168.2],
    ["M9", 276.000, 171.2], ["M9", 276.000, 174.2], ["M9", 276.000, 177.2], ["M9", 276.000, 205.2],
    ["M9", 276.000, 208.2], ["M9", 276.000, 211.2], ["M9", 276.000, 214.2], ["M9", 276.000, 217.2],
]
