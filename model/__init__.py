# Reference model of the demodulator lane
