# Top ECO
