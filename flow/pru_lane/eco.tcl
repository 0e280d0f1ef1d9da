# Lane ECO
